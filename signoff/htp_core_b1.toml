# Sign-off configuration of revision B1, the metal-only respin of A0 from spare cells
include = "signoff/htp_core_b1.limits.toml"
design = "$b1_build/src/design_b1.json"
patience = 3

# make b1-src writes the patched sources and their design.json under B1_BUILD, and a run on
# another folder than build/b1 takes -D b1_build=FOLDER. A0's database is found the same way
# through a0_flow.
[vars]
b1_build = "build/b1"
a0_flow = "build/flow"

[files]
synth = "$b1_build/synth/htp_core.v"
def = "$b1_build/flow/final.def"
gds = "$b1_build/flow/final.gds"

# Metal-only respin
# B1's ECO rewires spare cells of A0's routed database, so everything below the metal, the
# placement, the pins and the clock tree must stay as A0 has them.
[frozen]
start = "$a0_flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]

[[timing.macro_pin]]
name = ["u_orbit.u_ram*.u_sram/addr0*", "u_orbit.u_ram*.u_sram/addr1*", "u_orbit.u_ram*.u_sram/wmask0*",
        "u_turn.u_ram*.u_sram/addr0*", "u_turn.u_ram*.u_sram/addr1*", "u_turn.u_ram*.u_sram/wmask0*"]
reason = "the SRAM's typical view limits address and mask transitions to 0.04 ns, which no kit cell can drive; these pins are held to the SDC's 1.5 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode at 0"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch where a scan chain passes from core_clk to link_clk"

# Clock crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_packet.u_fifo.read_pointer_gray", "u_packet.u_fifo.write_pointer_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-stage htp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_packet.u_fifo.entry[*].data"]
reason = "FIFO words, read only once the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["link_rst_n"]
to = ["u_packet.u_link_reset_sync.sync_stage1", "u_packet.u_link_reset_sync.sync_stage2"]
reason = "an outside asynchronous reset, asserted at once and released through htp_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_reset", "u_packet.u_fifo.write_flushed", "u_packet.u_link_reset_sync.sync_stage2"]
reason = "reset levels of one domain, each through a two-stage htp_sync into the other domain's flush"
