# Global routing layers, capacity and modes

set scripts [file dirname [info script]]
source [file join $scripts padding.tcl]
source [file join $scripts shift_mode.tcl]

# Repair margins on the global routes
# Sign-off extracts with the kit's own rules, which time long nets slower than the flow's
# estimates, and one net ended 0.05 ns over the slew limit of 0.5 ns. Repair in this stage keeps a
# fifth of the slew and load limits in hand. The variables are set here rather than in the
# settings, because placement reads them too.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back on each layer
# All vertical wiring between the west arm and the channels below it passes the 60 um gaps between
# the SRAM columns, since the macros block met1 to met4. With 0.35 held back on met2 one gap
# overflowed by 465 tracks, so met2 keeps the platform's 0.2. The router stops its rounds once every
# edge above the adjusted capacity still has free tracks, and with 0.3 on met1 and 0.1 on met3 it
# stopped at five such edges over the accept queue in the top channel, where detailed routing has
# always been clean. Holding back 0.25 on met1 and 0.05 on met3 leaves the router that room (r13).
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.1
