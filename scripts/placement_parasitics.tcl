foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
source $::env(CHECK_RC)
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
