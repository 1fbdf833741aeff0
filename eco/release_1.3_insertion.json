{
 "written_by": "scripts/metrics/insertion.py --write-reference from build/lp/metrics/signoff/clock",
 "figures": {
  "tile clk ss": {
   "registers": 2189,
   "insertion_ps": 147.7
  },
  "tile clk tt": {
   "registers": 2189,
   "insertion_ps": 108.8
  },
  "tile clk ff": {
   "registers": 2189,
   "insertion_ps": 87.1
  },
  "top clk ss": {
   "registers": 1385,
   "insertion_ps": 291.1
  },
  "top clk tt": {
   "registers": 1385,
   "insertion_ps": 218.7
  },
  "top clk ff": {
   "registers": 1385,
   "insertion_ps": 177.2
  },
  "top reg_clk ss": {
   "registers": 53,
   "insertion_ps": 81.4
  },
  "top reg_clk tt": {
   "registers": 53,
   "insertion_ps": 60.2
  },
  "top reg_clk ff": {
   "registers": 53,
   "insertion_ps": 48.2
  }
 }
}
