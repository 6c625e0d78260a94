include = "signoff/ibp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ibp/1_synth.v"
odb = "build/ibp/final.odb"
gds = "build/ibp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibp_shift.sdc"]

# the kit's model of this macro is single-ported and ORs writes
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# scan ports stand in the RTL; the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement; the RTL ties scan_out low"

# the four-state reset simulation catches a valid bit without a reset
[[fault]]
patch = "tests/faults/fill_valid_no_reset.patch"
command = "tests/reset_x/run.sh"
says = "RESET-X FAIL"

# ports that the locked budgets leave out
# dec_ready is the east edge's one input, with the decode budget of 560 ps
[[timing.port]]
name = "dec_ready"
modes = ["func"]
input_ns = [0.0, 0.690]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# fetch_ready leaves on the west edge with the redirect budget of 625 ps
[[timing.port]]
name = "fetch_ready"
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks and asynchronous resets carry only a driver
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# scan shift: every port has 5 ns each way of the 10 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan ports carry no data in func and are held to half a core cycle so that every chain end stays timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the scan shift simulation catches a chain whose scan input is crossed into another chain
[[fault]]
name = "scan_si_cross"
build = "FAULT_IN=build/ibp/place.odb FAULT_OUT=build/ibp/place.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/scan_si_cross.tcl"
command = "tests/scan/run.sh"
says = "SCAN FAIL"
needs = ["build/ibp/place.odb"]

# the SLVT share check catches a database whose cells were all swapped to SLVT
[[fault]]
name = "vt_all_slvt"
build = "FAULT_IN=build/ibp/place.odb FAULT_OUT=build/ibp/place.odb openroad -no_init -no_splash -exit tests/faults/vt_all_slvt.tcl"
command = "ODB=build/ibp/place.odb TECH_DIR=build/ibp/tech openroad -no_init -no_splash -exit scripts/check_vt.tcl"
says = "FAIL SLVT"
needs = ["build/ibp/place.odb"]

# the completer starts a transfer in the setup phase and answers no earlier than its fourth pclk cycle, which is always in
# the access phase, so penable carries nothing that the completer needs
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "transfers start on psel; the answer always falls in the access phase"
