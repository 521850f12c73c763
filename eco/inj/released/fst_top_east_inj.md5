6292aab2e36d78ea2f776bbda10ad46f  build/east/fst_top/layout/final.def
05a05b2521ffe9836637eec766875c7b  build/east/fst_top/layout/final.v
