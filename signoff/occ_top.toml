# ============================================================================
# occ_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/occ_top.limits.toml"
design  = "designs/occ_top.json"

# The top holds about 40,000 cells and four 24,000-cell partitions, so each
# tool of the run is given three times its stock time.
patience = 3

[files]
synth = "build/occ_top/results/1_synth.v"
odb   = "build/occ_top/results/6_final.odb"
gds   = "build/occ_top/results/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "occ_bank"
lef  = "build/occ_bank/views/occ_bank.lef"
gds  = "build/occ_bank/results/6_final.gds"
lib  = { slow = "build/occ_bank/views/occ_bank_slow.lib", fast = "build/occ_bank/views/occ_bank_fast.lib", typical = "build/occ_bank/views/occ_bank_typical.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/occ_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/occ_top.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops of the spine replace its plain flops after the floorplan, and its four chains are stitched by location after global placement"
