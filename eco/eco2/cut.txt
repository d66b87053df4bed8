# ECO 2 cut: the gates of eco/eco2/floor.sv read the inverted outputs of the
# occupancy registers and of the room registers, and the loop's loads of
# each room register (not its scan chain) read room_open_n instead.
# input PORT_BIT REFERENCE | output PORT_BIT REFERENCE_OF_THE_BASE_NET
input occupancy_n[0] pin:u_alloc.u_free_pool.occupancy[0]$_SDFF_PP0_:QN
input occupancy_n[1] pin:u_alloc.u_free_pool.occupancy[1]$_SDFF_PP0_:QN
input occupancy_n[2] pin:u_alloc.u_free_pool.occupancy[2]$_SDFF_PP0_:QN
input occupancy_n[3] pin:u_alloc.u_free_pool.occupancy[3]$_SDFF_PP0_:QN
input occupancy_n[4] pin:u_alloc.u_free_pool.occupancy[4]$_SDFF_PP0_:QN
input occupancy_n[5] pin:u_alloc.u_free_pool.occupancy[5]$_SDFF_PP0_:QN
input occupancy_n[6] pin:u_alloc.u_free_pool.occupancy[6]$_SDFF_PP0_:QN
input occupancy_n[7] pin:u_alloc.u_free_pool.occupancy[7]$_SDFF_PP0_:QN
input occupancy_n[8] pin:u_alloc.u_free_pool.occupancy[8]$_SDFF_PP0_:QN
input occupancy_n[9] pin:u_alloc.u_free_pool.occupancy[9]$_SDFF_PP0_:QN
input occupancy_n[10] pin:u_alloc.u_free_pool.occupancy[10]$_SDFF_PP0_:QN
input occupancy_n[11] pin:u_alloc.u_free_pool.occupancy[11]$_SDFF_PP0_:QN
input occupancy_n[12] pin:u_alloc.u_free_pool.occupancy[12]$_SDFF_PP0_:QN
input occupancy_n[13] pin:u_alloc.u_free_pool.occupancy[13]$_SDFF_PP0_:QN
input occupancy_n[14] pin:u_alloc.u_free_pool.occupancy[14]$_SDFF_PP0_:QN
input occupancy_n[15] pin:u_alloc.u_free_pool.occupancy[15]$_SDFF_PP0_:QN
input occupancy_n[16] pin:u_alloc.u_free_pool.occupancy[16]$_SDFF_PP0_:QN
input occupancy_n[17] pin:u_alloc.u_free_pool.occupancy[17]$_SDFF_PP0_:QN
input room_n[0] pin:u_alloc.u_free_pool.room[0]$_SDFF_PP1_:QN
input room_n[1] pin:u_alloc.u_free_pool.room[1]$_SDFF_PP1_:QN
input room_n[2] pin:u_alloc.u_free_pool.room[2]$_SDFF_PP1_:QN
input room_n[3] pin:u_alloc.u_free_pool.room[3]$_SDFF_PP1_:QN
input room_n[4] pin:u_alloc.u_free_pool.room[4]$_SDFF_PP1_:QN
input room_n[5] pin:u_alloc.u_free_pool.room[5]$_SDFF_PP1_:QN
input room_n[6] pin:u_alloc.u_free_pool.room[6]$_SDFF_PP1_:QN
input room_n[7] pin:u_alloc.u_free_pool.room[7]$_SDFF_PP1_:QN
output room_open_n[0] pin:u_alloc.u_free_pool.room[0]$_SDFF_PP1_:QN
output room_open_n[1] pin:u_alloc.u_free_pool.room[1]$_SDFF_PP1_:QN
output room_open_n[2] pin:u_alloc.u_free_pool.room[2]$_SDFF_PP1_:QN
output room_open_n[3] pin:u_alloc.u_free_pool.room[3]$_SDFF_PP1_:QN
output room_open_n[4] pin:u_alloc.u_free_pool.room[4]$_SDFF_PP1_:QN
output room_open_n[5] pin:u_alloc.u_free_pool.room[5]$_SDFF_PP1_:QN
output room_open_n[6] pin:u_alloc.u_free_pool.room[6]$_SDFF_PP1_:QN
output room_open_n[7] pin:u_alloc.u_free_pool.room[7]$_SDFF_PP1_:QN
