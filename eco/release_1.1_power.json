{
  "corners": {
    "SS": {
      "macro_power_mw": 59.221509906679856,
      "power_mw": 67.79314968587842,
      "tile": "wiq_tile",
      "tile_power_mw": 7.402688738334982,
      "top": "wiq_top-eco1"
    },
    "TT": {
      "macro_power_mw": 69.22760218503319,
      "power_mw": 78.85137738980742,
      "tile": "wiq_tile",
      "tile_power_mw": 8.653450273129147,
      "top": "wiq_top-eco1"
    }
  },
  "generated_by": "scripts/metrics/ir_tiles.py --write-reference-power"
}
