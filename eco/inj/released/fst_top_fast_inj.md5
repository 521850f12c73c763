8e745d5f5d04aca0109b874829e37a1f  build/fast/fst_top/layout/final.def
80b4ee2a67371415d0be8b8d98a8921f  build/fast/fst_top/layout/final.v
