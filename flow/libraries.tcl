# Rawlins-CW Liberty files

# Read the cells and SRAM views of each corner in library_corners
# Two or more corners are defined by name, so that a session can repair both.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[llength $library_corners] > 1} { define_corners {*}$library_corners }
foreach corner $library_corners {
  set tag [dict get {slow SS fast FF} $corner]
  set scope [expr {[llength $library_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach file [list asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty {*}$scope $libraries/$file
    }
  }
  read_liberty {*}$scope $libraries/fakeregfile_32x46.lib
  read_liberty {*}$scope $libraries/fakeregfile_128x64.lib
}
