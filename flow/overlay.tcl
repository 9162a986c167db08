# A derived level names a file of its own settings in FLOW_OVERLAY, which overrides the block's.
if {[info exists ::env(FLOW_OVERLAY)] && $::env(FLOW_OVERLAY) ne ""} {
  source $::env(FLOW_OVERLAY)
}
