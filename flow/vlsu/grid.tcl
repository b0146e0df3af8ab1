# offset of a stripe from start, on the lines at phase + k * pitch
proc phase_offset {phase start pitch} {
  set offset [expr {fmod($phase - $start, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}
