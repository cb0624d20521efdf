# release 1.3: writes into MIN_SPOTS
# The bridge takes a request's address and word in IDLE and raises access_write
# one cycle after DECODE, so both hold for the cycle before the write, and while
# access_write is low the register keeps its value whatever they are. A write
# into the four MIN_SPOTS flops therefore has two core cycles from them; make
# bench-1.3-write-hold checks that they never change under access_write.
set_multicycle_path 2 -setup -from [get_cells {u_reg_bridge.access_addr* u_reg_bridge.access_wdata?0?$* u_reg_bridge.access_wdata?1?$* u_reg_bridge.access_wdata?2?$* u_reg_bridge.access_wdata?3?$*}] -to [get_pins {spare_027_flop0/D spare_049_flop0/D spare_061_flop0/D spare_061_flop1/D}]
# hold stays on the launching edge
set_multicycle_path 1 -hold -from [get_cells {u_reg_bridge.access_addr* u_reg_bridge.access_wdata?0?$* u_reg_bridge.access_wdata?1?$* u_reg_bridge.access_wdata?2?$* u_reg_bridge.access_wdata?3?$*}] -to [get_pins {spare_027_flop0/D spare_049_flop0/D spare_061_flop0/D spare_061_flop1/D}]
