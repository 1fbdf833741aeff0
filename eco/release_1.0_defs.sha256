# Final layouts of the release 1.0 run, as make signoff rebuilds them
0ae0c5418cf552ff995e21aa46af488dc31ffb1f747ec5ff5c641686d5f6ea29  build/tile/9_final.def
8795a17d135a170a15cca4bf883b2c2707b835bc696c5f62e1c2a548f3282c34  build/top/10_final.def
