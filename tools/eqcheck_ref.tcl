set_thread_count $::env(EQ_THREADS)

foreach lib $::env(EQ_LIBS) {
  read_liberty $lib
}

read_rtl -top $::env(DESIGN_NAME) -parameter LUMA_BINS=$::env(LUMA_BINS) {*}$::env(EQ_SOURCES)

# the RTL ties scan_out low and the stitched chains drive it, so it is left out of the comparison
remove_ports scan_out

write_reference -findings $::env(EQ_REF).findings $::env(EQ_REF)
