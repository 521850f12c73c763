afd71d92d610aac292e97979b0dffafb  build/fst_top/layout/final.def
9e30dacbd37f9cec3ebdbd0653de82c9  build/fst_top/layout/final.v
