# Slow and fast corners; the macros have only a typical view
# The kit's timing groups on output pins warn by the thousand, and its RVT
# fast SIMPLE view lacks the XOR, XNOR and half-adder arcs of the slow one
suppress_message STA 1212
suppress_message STA 1111

define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_libs $all_vts $corner_tag($corner)] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
