include = "signoff/ibp.limits.toml"
design = "design.json"
patience = 4

# the build folder of the run under judgement; make signoff uses the default
[vars]
build = "build/ibp"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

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

# the scan shift simulation catches a chain whose scan input is crossed into another chain; both this fault and the next
# break the final database, which make signoff judges with these checks
[[fault]]
name = "scan_si_cross"
build = "FAULT_IN=$build/final.odb FAULT_OUT=$build/final.odb openroad -no_init -no_splash -threads 4 -exit tests/faults/scan_si_cross.tcl"
command = "SCAN_ODB=$build/final.odb tests/scan/run.sh"
says = "SCAN FAIL"
needs = ["$build/final.odb"]

# the SLVT share check catches a database whose cells were all swapped to SLVT
[[fault]]
name = "vt_all_slvt"
build = "FAULT_IN=$build/final.odb FAULT_OUT=$build/final.odb openroad -no_init -no_splash -exit tests/faults/vt_all_slvt.tcl"
command = "ODB=$build/final.odb TECH_DIR=$build/tech openroad -no_init -no_splash -exit scripts/check_vt.tcl"
says = "FAIL SLVT"
needs = ["$build/final.odb"]

# the clock report catches macro clock pins that arrive later than the macro rule allows
[[fault]]
name = "macro_clock_late"
build = "FAULT_IN=$build/5_3_eco.odb FAULT_OUT=$build/5_3_eco.odb openroad -no_init -no_splash -exit tests/faults/macro_clock_late.tcl"
command = "CORNER=slow ODB=$build/5_3_eco.odb SPEF=$build/5_3_eco.spef BUILD=$build TECH_DIR=$build/tech openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "macro pins late"
needs = ["$build/5_3_eco.odb", "$build/5_3_eco.spef"]

# the completer starts a transfer in the setup phase and answers no earlier than its fourth pclk cycle, which is always in
# the access phase, so penable carries nothing that the completer needs
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "transfers start on psel; the answer always falls in the access phase"

# reset pins, each into two-flop synchronisers that sample both edges, in func
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_meta"]
modes = ["func"]
reason = "rst_n is asserted and released asynchronously, and its synchroniser resets the clk registers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_apb_sync.sync_meta"]
modes = ["func"]
reason = "the clk reset reaches the APB side through a pclk synchroniser of its own, for both edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.sync_meta"]
modes = ["func"]
reason = "presetn is asserted and released asynchronously, and its synchroniser resets the pclk registers"

# scan_mode bypasses the reset synchronisers, so in shift the raw resets reach every register as synchronous resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronisers, and the tester holds both resets still while the chains shift"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "the request level leaves its own pclk flop and enters two clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack"]
reason = "the acknowledge level leaves its own clk flop and enters two pclk flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "address, write flag and write data are held while the request is high, and read only under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata", "u_csr.ack_error"]
reason = "read data and error are held while the acknowledge is high, and taken only under the synchronised acknowledge"

# flip-chip bumps: each rail has a row every 50 um, VSS rows halfway between VDD rows, and a bump every 43.2 um along
# a row on every second strap of its rail; each 16 um pad feeds its M9 strap at three points along the pad
[power]
sources.VDD = [
  ["M9", 16.88, 10.7],
  ["M9", 16.88, 16.7],
  ["M9", 16.88, 22.7],
  ["M9", 60.08, 10.7],
  ["M9", 60.08, 16.7],
  ["M9", 60.08, 22.7],
  ["M9", 103.28, 10.7],
  ["M9", 103.28, 16.7],
  ["M9", 103.28, 22.7],
  ["M9", 146.48, 10.7],
  ["M9", 146.48, 16.7],
  ["M9", 146.48, 22.7],
  ["M9", 189.68, 10.7],
  ["M9", 189.68, 16.7],
  ["M9", 189.68, 22.7],
  ["M9", 16.88, 60.7],
  ["M9", 16.88, 66.7],
  ["M9", 16.88, 72.7],
  ["M9", 60.08, 60.7],
  ["M9", 60.08, 66.7],
  ["M9", 60.08, 72.7],
  ["M9", 103.28, 60.7],
  ["M9", 103.28, 66.7],
  ["M9", 103.28, 72.7],
  ["M9", 146.48, 60.7],
  ["M9", 146.48, 66.7],
  ["M9", 146.48, 72.7],
  ["M9", 189.68, 60.7],
  ["M9", 189.68, 66.7],
  ["M9", 189.68, 72.7],
  ["M9", 16.88, 110.7],
  ["M9", 16.88, 116.7],
  ["M9", 16.88, 122.7],
  ["M9", 60.08, 110.7],
  ["M9", 60.08, 116.7],
  ["M9", 60.08, 122.7],
  ["M9", 103.28, 110.7],
  ["M9", 103.28, 116.7],
  ["M9", 103.28, 122.7],
  ["M9", 146.48, 110.7],
  ["M9", 146.48, 116.7],
  ["M9", 146.48, 122.7],
  ["M9", 189.68, 110.7],
  ["M9", 189.68, 116.7],
  ["M9", 189.68, 122.7]
]
sources.VSS = [
  ["M9", 6.08, 35.7],
  ["M9", 6.08, 41.7],
  ["M9", 6.08, 47.7],
  ["M9", 49.28, 35.7],
  ["M9", 49.28, 41.7],
  ["M9", 49.28, 47.7],
  ["M9", 92.48, 35.7],
  ["M9", 92.48, 41.7],
  ["M9", 92.48, 47.7],
  ["M9", 135.68, 35.7],
  ["M9", 135.68, 41.7],
  ["M9", 135.68, 47.7],
  ["M9", 178.88, 35.7],
  ["M9", 178.88, 41.7],
  ["M9", 178.88, 47.7],
  ["M9", 6.08, 85.7],
  ["M9", 6.08, 91.7],
  ["M9", 6.08, 97.7],
  ["M9", 49.28, 85.7],
  ["M9", 49.28, 91.7],
  ["M9", 49.28, 97.7],
  ["M9", 92.48, 85.7],
  ["M9", 92.48, 91.7],
  ["M9", 92.48, 97.7],
  ["M9", 135.68, 85.7],
  ["M9", 135.68, 91.7],
  ["M9", 135.68, 97.7],
  ["M9", 178.88, 85.7],
  ["M9", 178.88, 91.7],
  ["M9", 178.88, 97.7]
]

# release 1.1: standard-cell power 10% below release 1.0's 17.85 mW at the bench workload, and the clock network's
# share from 5.15 mW to at most 3.0 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.0

[[goal]]
figure = "clock_power_mw"
max = 3.0
