# Final layouts of the release 1.2.1 run (73c5faa), as make release-1.2.1 rebuilds them
1077c8e07eb3dda880559c9ab1de99a7025c586b4c4d504d3a7392bbded710dd  build/g900/tile/9_final.def
96799bd1d2c0afb60e23889e7df6fe2d6677ef60523e3f3d41d8a1a29bddac99  build/rp900/top/10_final.def
