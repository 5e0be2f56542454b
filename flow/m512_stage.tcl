# Every stage script reads flow/common.tcl and flow/settings.tcl first, and the checks read them in the other order.
# For the memory derivative its settings and procedures are laid over the base's once both are read, so that the
# base's stage scripts serve its seven macros unchanged.
proc read_m512_settings {command code result operation} {
  if {[lindex $command 1] in {flow/settings.tcl flow/common.tcl} && [info exists ::bank_master] &&
      [info procs ::channel_registers] ne ""} {
    uplevel #0 {source flow/m512.tcl}
  }
}
trace add execution source leave read_m512_settings

source $::env(FLOW_SCRIPT)
