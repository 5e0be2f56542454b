# Every stage script reads flow/settings.tcl first. For the compact the derivative's settings are laid over the base's
# each time, so that the base's stage scripts serve both outlines unchanged.
proc read_compact_settings {command code result operation} {
  if {[lindex $command 1] eq "flow/settings.tcl"} {
    uplevel #0 {source flow/compact.tcl}
  }
}
trace add execution source leave read_compact_settings

source $::env(FLOW_SCRIPT)
