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
