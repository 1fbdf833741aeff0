# Final layouts of the release 1.4.1 run (73c5faa), as make release-1.4.1 rebuilds them
d130534eabc6853f6a78a20d04c6ee1a293f57bae413225d73e4cd7e73aea89c  build/sp/tile/9_final.def
82f30b1b2c08a1353ad74faf03ec7c3604e1e2709d136be377610fa201a7105f  build/rp/top/10_final.def
