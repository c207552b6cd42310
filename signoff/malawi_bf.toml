# ==============================================================================
# malawi_bf.toml : Malawi-BF sign-off configuration
# ==============================================================================

include = "signoff/malawi_bf.limits.toml"
design  = "design.json"

# A flat block of about 58,000 placed cells, so every tool gets four times
# its time-out
patience = 4

[files]
synth = "build/malawi_bf/synth/malawi_bf.v"
odb   = "build/malawi_bf/final/malawi_bf.odb"
gds   = "build/malawi_bf/final/malawi_bf.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/malawi_bf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/malawi_bf_shift.sdc"]

# ------------------------------------------------------------------------------
# Function ports in shift mode
# ------------------------------------------------------------------------------

# The function ports stay constrained while the chains shift, with their
# function-mode budgets against the 50 ns clocks, so that no endpoint is
# left untimed.
[[timing.port]]
name      = "west_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "east_beam_*"
modes     = ["shift"]
input_ns  = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "east_servo_*"
modes     = ["shift"]
input_ns  = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# The scan ports keep their drivers and loads in function mode, where
# scan_enable and scan_mode are held at 0 and scan_out is gated to 0
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

# The kit's cell LEF gives the antenna diode a gate area, which the antenna
# check adds to the gates of each net with a diode. The run-time copy without
# it replaces the kit's, with the kit's technology and fill cell LEFs.
[platform]
lef = ["$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
       "build/tech/lef/sky130_fd_sc_hd.lef",
       "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time copies from the technology set-up: the LEF with antenna gate area
# on every input pin, and the typical Liberty without its 0.04 ns pin slew limit
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/tech/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib  = { typical = "build/tech/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/tech/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = { typical = "build/tech/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The kit's SRAM view limits these pins to 0.04 ns, below what any cell drives at the slow corner. They are held to the SDC's data-path limit."

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the flops at the floorplan and the chains are stitched by placement, so the synthesized netlist has the scan ports unconnected."

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_servo_if.report_toggle"]
reason = "Report toggle from the core into the servo domain"

[[crossing]]
scheme = "qualified"
from   = ["u_servo_if.report_word"]
reason = "Report word, kept through both resets, held for at least four snapshots and captured when the synchronized report toggle changes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_servo_if.request_toggle"]
reason = "Direction request toggle from the servo into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_servo_if.request_direction"]
reason = "Requested direction, kept through both resets, held until acknowledged and captured when the synchronized request toggle changes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_servo_if.request_seen"]
reason = "Direction acknowledge toggle from the core back into the servo domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "servo_rst_n"]
modes  = ["func"]
reason = "Reset ports assert asynchronously and are released through two flops in each domain that they clear. Each domain takes the other's reset only as data, through a further two-flop synchronizer, except the report toggle, which the servo reset clears together with its only reader"

[[crossing]]
scheme = "static"
from   = ["core_rst_n", "servo_rst_n"]
modes  = ["shift"]
reason = "With scan_mode at 1 the reset ports drive the flops' resets directly, and both are held inactive while the chains shift"
