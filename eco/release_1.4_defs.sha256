# Final layouts of the release 1.4 run (730b029), as make release rebuilds them
d130534eabc6853f6a78a20d04c6ee1a293f57bae413225d73e4cd7e73aea89c  build/sp/tile/9_final.def
466ddbdea4fb96bd3465740856027525f2ad93d04d476075c2ce7f2bbba54e1f  build/sp/top/10_final.def
