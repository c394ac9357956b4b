# -----------------------------------------------------------------------------
# quendar_spe.toml  Sign-off configuration of the flat block
# -----------------------------------------------------------------------------
include  = ["signoff/quendar_spe.limits.toml", "signoff/quendar_spe_bumps.toml", "signoff/quendar_spe_logic.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/pd/results/asap7/quendar_spe/base/1_2_yosys.v"
odb   = "build/pd/results/asap7/quendar_spe/base/6_final.odb"
gds   = "build/pd/results/asap7/quendar_spe/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/quendar_spe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quendar_spe_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros (kit views; plain-overwrite simulation models)
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv", "sim/sram_fault.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv", "sim/sram_fault.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv", "sim/sram_fault.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv", "sim/sram_fault.sv"]

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

# -----------------------------------------------------------------------------
# Hand-off views (make handoff before the sign-off run)
# -----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/quendar_spe.lef"
built     = "build/handoff/quendar_spe.lef"

[[rebuilt]]
committed = "handoff/quendar_spe_*.lib"
built     = "build/handoff/quendar_spe_*.lib"
