# design
set design(name) ibp
set design(sdc_func) constraints/ibp_func.sdc
set design(sdc_shift) constraints/ibp_shift.sdc
set design(core_clock) clk

# floorplan
set floorplan(utilisation) 0.46
set floorplan(aspect) 1.5

# outline fixed at RTL freeze from that synthesis at the utilisation and aspect above
set floorplan(core_size) {197.694 131.76}
set floorplan(core_margin) 1.08
set floorplan(macro_master) fakeregfile_128x64
set floorplan(macro_channel) 14.0
set floorplan(macro_halo) 1.0
set floorplan(tap_distance) 25
set floorplan(pin_margin) 2.0
set floorplan(macro_columns) 4
set floorplan(macro_rows) 3
set floorplan(macro_clock_pins) {rclk wclk}

# pin plan: port patterns, edge, layer and span; the span runs along the whole edge, beside the macro block to its
# west or east, or over the edge's centre
set floorplan(pins) {
  {{fetch_* redirect_*} west M4 edge}
  {{dec_*} east M4 edge}
  {{fill_in_*} north M5 east_of_macros}
  {{fill_out_*} south M5 east_of_macros}
  {{rst_n presetn pclk apb_* scan_*} south M5 west_of_macros}
  {{clk} south M5 centre}
}

# power grid
set pdn(m5_pitch) 5.4
set pdn(m6_pitch) 5.4
set pdn(m7_width) 0.544
set pdn(m7_pitch) 10.8
set pdn(m8_width) 1.6
set pdn(m8_pitch) 10.8
set pdn(m9_width) 1.6
set pdn(m9_pitch) 7.2
set pdn(upper_cut_pitch) {0.11 0.11}

# scan: chains per clock domain, their ports, the enable, and the flip-flops that stay out of the chains
set scan(domains) {clk pclk}
set scan(clk_chains) 15
set scan(pclk_chains) 1
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(enable) scan_en
set scan(excluded) {*u_sync* *sync_* *_sync/*}
set scan(held_ports) {scan_en scan_mode}
set scan(port_buffer) BUFx2_ASAP7_75t_L

# placement; the setup margin is removed again stage by stage up to route
set place(density) 0.62
set place(setup_margin) 80
set place(max_utilisation) 70

# spare cells: a group every 30 um puts each cell within 30 um of one (about 8 ps of M3 wire at SS), outside the
# macros' halos by 2 um
set spare(pitch) 30
set spare(macro_clearance) 2
set spare(tie) TIELOx1_ASAP7_75t_L
set spare(cells) {INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 DFFHQNx1_ASAP7_75t_L 1}

# clock tree; the hold margin sits on top of the 8 ps uncertainty, and 15 ps costs over 13,000 hold buffers
set cts(setup_margin) 50
set cts(hold_margin) 5

# clock tree targets at SS on estimated wires: the constraints hold every clock pin to 65 ps at every corner, and
# routing moves a clock pin's slew by up to a tenth either way of the estimate on a run within the clock reach
# (below), so 55 ps on every pin of the clock network leaves room. Skew within 60 ps holds every port register well
# inside sign-off's window of 62.5 ps about the mean, and latency under 420 ps keeps the 10% early-late derate on the
# uncommon part of the tree near 20 ps.
set cts(max_clock_slew) 55
set cts(max_skew) 60
set cts(max_latency) 420

# clock tree buffers: a leaf of 20 registers within 30 um is about 10 fF of clock pins and as much wire, which a
# BUFx4 drives inside the slew target at a quarter of the input capacitance of a BUFx16f; larger buffers come in
# only where the slew target asks for them. The entry buffer beside the clk pin drives the nets to the root and to the
# branches that join ahead of it.
set cts(sink_cluster_size) 20
set cts(sink_cluster_diameter) 30
set cts(leaf_buffer) BUFx4_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(entry_buffer) BUFx16f_ASAP7_75t_L

# clock reach: no clock net carries a load farther than this from its driver. On the extracted route a load up to 63 um
# from a BUFx12 or BUFx16f sees at most 54 ps at SS, while loads 68 to 121 um out see 64 to 82 ps against the
# constraints' 65 ps, and the estimate can read such a run 30 ps fast. A far load takes a buffer of its own halfway
# along, a lead of this size on the nets above the branches.
set cts(clock_reach) 60
set cts(lead_buffer) BUFx12_ASAP7_75t_L

# gated branches: gates within 40 um and 25 ps of depth of each other share a trunk buffer; the macros' buffers, one
# beside each macro's clock gates, share one trunk for each channel between the macro columns. A trunk joins the
# entry or root net, or a register tree net within 40 um, where its sinks meet the free-running registers' mean within
# 10 ps. Its wire is reckoned at 0.15 ps/um at SS (M5 with the load of a buffer input), and each um of it costs as much
# as 0.1 ps of mismatch. A trunk still late after that has its gates upsized.
set cts(trunk_buffer) BUFx8_ASAP7_75t_L
set cts(macro_buffer) BUFx4_ASAP7_75t_L
# final size of each macro clock gate, set once the branches are balanced: about 42 ps into a 25 fF macro clock pin at
# SS, where the ICGx5 that balancing uses gives 68 to 72 ps
set cts(macro_gate) ICGx8DC_ASAP7_75t_L
set cts(gate_cluster_diameter) 40
set cts(gate_depth_tolerance) 25
set cts(branch_reach) 40
set cts(branch_rounds) 5
set cts(branch_tolerance) 10
set cts(branch_wire_delay) 0.15
set cts(branch_distance_cost) 0.1
# a gated trunk left late on the root net may instead be fed from the entry net through one of these buffers, the one
# that brings its registers nearest the free-running mean
set cts(feed_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# global route
set grt(setup_margin) 25
set grt(hold_margin) 5

# ECO on the extracted route; freeze-1 read a port's hold 6 ps better here than sign-off did, so hold keeps 10 ps
set eco(setup_margin) 5
set eco(hold_margin) 10

# routing layers; M8 and M9 carry only the supply straps
set route(max_layer) M7
set pdn(pin_layers) {M8 M9}
