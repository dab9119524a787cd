# Shared parts of the equivalence scripts

# List the slow-corner libraries that synthesis reads, macros last
libraries=()
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in LVT RVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeregfile_32x46.lib" "$lib_dir/fakeregfile_128x64.lib")
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no library $library"
done

# Print a list as a job file writes it
quote_list() {
  local item first=1
  printf '['
  for item in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}
