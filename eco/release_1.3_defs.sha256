# Final layouts of the release 1.3 run (eafcf0a), as make release rebuilds them
63dcee7f51303ac4d78d093cfdc3502100a084caf0811ba7a3b70e23c5ad3004  build/lp/tile/9_final.def
188686806faa042b2f7c92a82b18aaa0cb6eb0eb0531bb8526f153c9d77e4207  build/lp/top/10_final.def
