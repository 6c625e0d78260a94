# floorplan
set floorplan(utilisation) 0.46
set floorplan(aspect) 1.5
set floorplan(core_margin) 1.08
set floorplan(macro_master) fakeregfile_128x64
set floorplan(macro_channel) 14.0
set floorplan(macro_halo) 1.0
set floorplan(tap_distance) 25
set floorplan(pin_margin) 2.0

# power grid
set pdn(m5_pitch) 5.4
set pdn(m6_pitch) 5.4
set pdn(top_pitch) 21.6

# scan
set scan(clk_chains) 15
set scan(pclk_chains) 1

# placement; the setup margin is removed again stage by stage up to route
set place(density) 0.62
set place(setup_margin) 80
set place(max_utilisation) 70

# clock tree; the hold margin sits on top of the 8 ps uncertainty, and 15 ps cost over 13,000 hold buffers in cts-1
set cts(setup_margin) 50
set cts(hold_margin) 5

# global route
set grt(setup_margin) 25
set grt(hold_margin) 5

# routing layers; M8 and M9 carry only the supply straps
set route(max_layer) M7
set pdn(pin_layers) {M8 M9}
