source $::env(PLATFORM_TCL)

# One scene for each corner, standard cells ahead of the macros so that the
# session keeps the kit's ps and fF.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
