# ----------------------------------------------------------------------------
# load.tcl : top-level settings and slow-corner libraries
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(TOP_BUILD_DIR)
file mkdir $build_dir

# Standard cells first, so that their units hold
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
