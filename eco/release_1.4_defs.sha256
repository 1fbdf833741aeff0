# Final layouts of the release 1.4 run (8fd5be1), as make release rebuilds them
d130534eabc6853f6a78a20d04c6ee1a293f57bae413225d73e4cd7e73aea89c  build/sp/tile/9_final.def
080cfa04804ca363bba852b590f44202cdd8b186d912dfce4bbb7ecdea543f6e  build/sp/top/10_final.def
