proc load_corners {corners} {
  source $::env(PLATFORM_TCL)
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

proc read_corner_spef {corner} {
  read_spef -corner $corner $::env(SCP_VIEW_DIR)/scp_$corner.spef
}
