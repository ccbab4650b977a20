include = "signoff/tsd_1g25.limits.toml"

# Shared by the speed grade (tsd_1g25.toml) and its power recovery (tsd_1g25_lp.toml), whose [vars]
# name the build folder.

# MODES
[[mode]]
name = "func"
sdc = ["build/$build/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$build/constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach the flops only through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed so that the resets are controlled from the pins, and the pins are held while the chains shift"

[[crossing]]
scheme = "other"
from = ["mb_valid", "mb_first", "mb_orig", "mb_pred", "mb_header", "lev_ready", "rec_ready", "ctx_valid", "ctx_data",
    "rb_req", "rb_we", "rb_addr", "rb_wdata"]
modes = ["shift"]
reason = "the functional interfaces are idle while the chains shift, so shift mode gives their inputs no clock and bounds them to one func core period, and they reach only the flops and clock gates that take them in function mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "register request from reg_clk into clk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "register acknowledge from clk into reg_clk, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_word", "u_regs.held_data"]
reason = "address, direction and write data are held in reg_clk flops while the request is high, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "read data is held in clk flops while the acknowledge is high, and reg_clk captures it only after the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["mb_header[23]", "rb_addr[0]", "rb_addr[1]"]
reason = "the interface note reserves header bit 23 and ignores the byte offset of register addresses"
