# Final layouts of the release 1.2 run (99413a3), as make release rebuilds them
1077c8e07eb3dda880559c9ab1de99a7025c586b4c4d504d3a7392bbded710dd  build/g900/tile/9_final.def
31660489446f386e26bbb4a8f3600fad35768a4b0b61bc798ec03d07cd62d794  build/g900/top/10_final.def
