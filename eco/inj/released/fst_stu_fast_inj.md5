d86d5c5c67fd3d9a73876d810b298aae  build/fast/fst_stu/final.def
6a864ce8a32a0f595ed66b5e02783154  build/fast/fst_stu/final.v
