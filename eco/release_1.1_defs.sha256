# Final layouts of the release 1.1 run (525f362), as make release-1.1 rebuilds them
0ae0c5418cf552ff995e21aa46af488dc31ffb1f747ec5ff5c641686d5f6ea29  build/tile/9_final.def
0665804c6c38f66e46416e4864c7c788afa3d24d0754102ee9710eea3f47a930  build/eco1/top/10_final.def
