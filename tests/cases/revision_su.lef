# ----------------------------------------------------------------------------
# revision_su.lef : SU view stand-in, read only for its checksum
# ----------------------------------------------------------------------------
VERSION 5.8 ;
MACRO fst_su
  CLASS BLOCK ;
  SIZE 72.684 BY 136.08 ;
END fst_su
END LIBRARY
