# Router hook of the top's layer plan (flow/top/common.tcl, apply_layer_plan):
# the layout tool's own command for a per-net range of routing layers, which
# its global and detailed routers and its repairs keep to, and which buffers
# added later on such a net take over.
proc net_layers {layers nets} {
  if {![llength $nets]} {
    return
  }
  set_net_routing -layers $layers $nets
}
