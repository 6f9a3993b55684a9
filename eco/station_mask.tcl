# STATION_MASK on the spare cells of release 1.1. Each line moves one pin of
# a cell to a net; a net that does not exist yet is made. Flops give QN
# alone, so each mask bit is read inverted from its flop's scan output net.
# A net of the base layout that runs above M4 only gains pins, so that its
# wires stay; the gates are inserted where the nets run on M4 and below.

# CONFIGURATION BRIDGE, CORE SIDE: DECODE OF A MASK ACCESS
# The write and read decode is state == ST_DECODE, not an SRAM address and
# core_addr[5:2] == 9. _14026_ is the low-active decode of the first two,
# which the register read of release 1.1 already uses.
eco_connect spare_g29_NOR2x1_0  A  {_00745_}
eco_connect spare_g29_NOR2x1_0  B  {_00742_}
eco_connect spare_g29_NOR2x1_0  Y  mask_addr_52
eco_connect spare_g29_AND2x2_0  A  {_00744_}
eco_connect spare_g29_AND2x2_0  B  {_00743_}
eco_connect spare_g29_AND2x2_0  Y  mask_addr_43
eco_connect spare_g29_NAND2x1_1 A  mask_addr_52
eco_connect spare_g29_NAND2x1_1 B  mask_addr_43
eco_connect spare_g29_NAND2x1_1 Y  mask_addr_n
eco_connect spare_g29_NOR2x1_1  A  {_14026_}
eco_connect spare_g29_NOR2x1_1  B  mask_addr_n
eco_connect spare_g29_NOR2x1_1  Y  mask_select
eco_connect spare_g29_OR2x2_0   A  {_14026_}
eco_connect spare_g29_OR2x2_0   B  mask_addr_n
eco_connect spare_g29_OR2x2_0   Y  mask_select_n

# MASK WRITE
# A write is taken with core_write set and neither run nor an event in flight
# (_13516_, the SRAM refusal of release 1.1). mask_load_n and mask_hold_n
# select the write data or the held value, and both are high in a core reset
# (net1661, the reset's high-active copy), which clears the bits.
eco_connect spare_g29_AOI21x1_0 A1 {_11510_}
eco_connect spare_g29_AOI21x1_0 A2 {_11510_}
eco_connect spare_g29_AOI21x1_0 B  {_13516_}
eco_connect spare_g29_AOI21x1_0 Y  mask_write_allowed
eco_connect spare_g29_OAI21x1_0 A1 mask_select
eco_connect spare_g29_OAI21x1_0 A2 mask_select
eco_connect spare_g29_OAI21x1_0 B  mask_write_allowed
eco_connect spare_g29_OAI21x1_0 Y  mask_write_n
eco_connect spare_g29_AO21x1_0  A1 net1661
eco_connect spare_g29_AO21x1_0  A2 net1661
eco_connect spare_g29_AO21x1_0  B  mask_write_n
eco_connect spare_g29_AO21x1_0  Y  mask_load_n
eco_connect spare_g29_AO22x1_0  A1 net1661
eco_connect spare_g29_AO22x1_0  A2 net1661
eco_connect spare_g29_AO22x1_0  B1 mask_select
eco_connect spare_g29_AO22x1_0  B2 mask_write_allowed
eco_connect spare_g29_AO22x1_0  Y  mask_hold_n

# REFUSED WRITE
# The error of an SRAM access refused for run or an event in flight now also
# covers a core register write (_11510_ is core_write inverted, _13514_ is no
# SRAM address).
eco_connect spare_g29_NAND2x1_0 A  {_13514_}
eco_connect spare_g29_NAND2x1_0 B  {_11510_}
eco_connect spare_g29_NAND2x1_0 Y  error_sram_or_write
eco_connect _43268_             A1 error_sram_or_write

# MASK BITS
# Bit N: the register, its next value from the write data (core_wdata QN) or
# itself, and the read into ack_rdata[N] in a mask access. The registers keep
# their clocks and their places in the scan chains.
eco_connect spare_g33_SDFHx1_0  D  mask_next0
eco_connect spare_g33_OAI22x1_0 A1 mask_load_n
eco_connect spare_g33_OAI22x1_0 A2 {_00841_}
eco_connect spare_g33_OAI22x1_0 B1 mask_hold_n
eco_connect spare_g33_OAI22x1_0 B2 scan_spare_g33_SDFHx1_0_QN
eco_connect spare_g33_OAI22x1_0 Y  mask_next0

eco_connect spare_g30_SDFHx1_0  D  mask_next1
eco_connect spare_g30_OAI22x1_0 A1 mask_load_n
eco_connect spare_g30_OAI22x1_0 A2 {_00842_}
eco_connect spare_g30_OAI22x1_0 B1 mask_hold_n
eco_connect spare_g30_OAI22x1_0 B2 scan_spare_g30_SDFHx1_0_QN
eco_connect spare_g30_OAI22x1_0 Y  mask_next1

eco_connect spare_g34_SDFHx1_0  D  mask_next2
eco_connect spare_g34_OAI22x1_0 A1 mask_load_n
eco_connect spare_g34_OAI22x1_0 A2 {_00843_}
eco_connect spare_g34_OAI22x1_0 B1 mask_hold_n
eco_connect spare_g34_OAI22x1_0 B2 scan_spare_g34_SDFHx1_0_QN
eco_connect spare_g34_OAI22x1_0 Y  mask_next2

eco_connect spare_g31_SDFHx1_0  D  mask_next3
eco_connect spare_g31_OAI22x1_0 A1 mask_load_n
eco_connect spare_g31_OAI22x1_0 A2 {_00844_}
eco_connect spare_g31_OAI22x1_0 B1 mask_hold_n
eco_connect spare_g31_OAI22x1_0 B2 scan_spare_g31_SDFHx1_0_QN
eco_connect spare_g31_OAI22x1_0 Y  mask_next3

# MASK READ
# Bits 0 and 1 of release 1.1 end in an inverter (_43768_, _43778_), whose
# input now selects the inverted mask bit in a mask access. Bit 2 ends in a
# NAND, whose input _14056_ is cleared by a set mask bit in a mask access.
# Bits 2 and 3 read zero in a mask access of release 1.1.
eco_connect spare_g33_AO22x1_0  A1 mask_select
eco_connect spare_g33_AO22x1_0  A2 scan_spare_g33_SDFHx1_0_QN
eco_connect spare_g33_AO22x1_0  B1 mask_select_n
eco_connect spare_g33_AO22x1_0  B2 {_14043_}
eco_connect spare_g33_AO22x1_0  Y  response_rdata0_n
eco_connect _43768_             A  response_rdata0_n

eco_connect spare_g30_AO22x1_0  A1 mask_select
eco_connect spare_g30_AO22x1_0  A2 scan_spare_g30_SDFHx1_0_QN
eco_connect spare_g30_AO22x1_0  B1 mask_select_n
eco_connect spare_g30_AO22x1_0  B2 {_14053_}
eco_connect spare_g30_AO22x1_0  Y  response_rdata1_n
eco_connect _43778_             A  response_rdata1_n

eco_connect spare_g34_OR2x2_0   A  mask_select_n
eco_connect spare_g34_OR2x2_0   B  scan_spare_g34_SDFHx1_0_QN
eco_connect spare_g34_OR2x2_0   Y  mask_read2_n
eco_connect spare_g34_AND2x2_0  A  {_14056_}
eco_connect spare_g34_AND2x2_0  B  mask_read2_n
eco_connect spare_g34_AND2x2_0  Y  response_rdata2_term
eco_connect _43785_             A  response_rdata2_term

eco_connect spare_g31_NOR2x1_0  A  mask_select_n
eco_connect spare_g31_NOR2x1_0  B  scan_spare_g31_SDFHx1_0_QN
eco_connect spare_g31_NOR2x1_0  Y  mask_read3
eco_connect spare_g31_OR2x2_0   A  {_14067_}
eco_connect spare_g31_OR2x2_0   B  mask_read3
eco_connect spare_g31_OR2x2_0   Y  response_rdata3
eco_connect {u_cfg_bridge.ack_rdata[3]$_DFF_P_} D response_rdata3

# MASK BIT REPEATERS
# Each bit's QN reaches the stations' gates 140 to 240 um to the west, which
# the flop alone drove with 0.9 ns of slew. A spare buffer beside the flop and
# one half way take that branch.
eco_connect spare_g33_BUFx4_0   A  scan_spare_g33_SDFHx1_0_QN
eco_connect spare_g33_BUFx4_0   Y  mask_qn0_east
eco_connect spare_g18_BUFx4_0   A  mask_qn0_east
eco_connect spare_g18_BUFx4_0   Y  mask_qn0_west

eco_connect spare_g30_BUFx4_0   A  scan_spare_g30_SDFHx1_0_QN
eco_connect spare_g30_BUFx4_0   Y  mask_qn1_east
eco_connect spare_g21_BUFx4_0   A  mask_qn1_east
eco_connect spare_g21_BUFx4_0   Y  mask_qn1_west

eco_connect spare_g34_BUFx4_0   A  scan_spare_g34_SDFHx1_0_QN
eco_connect spare_g34_BUFx4_0   Y  mask_qn2_east
eco_connect spare_g22_BUFx4_0   A  mask_qn2_east
eco_connect spare_g22_BUFx4_0   Y  mask_qn2_west

eco_connect spare_g31_BUFx4_0   A  scan_spare_g31_SDFHx1_0_QN
eco_connect spare_g31_BUFx4_0   Y  mask_qn3_east
eco_connect spare_g25_BUFx4_0   A  mask_qn3_east
eco_connect spare_g25_BUFx4_0   Y  mask_qn3_west

# STUB PORTS
# The valid and start registers of station N take the port valid and start
# ANDed with the mask bit's QN (its western branch), ahead of the registers'
# hold buffers. An AO21
# with its B input left on the tie cell is an AND.
eco_connect spare_g07_AND2x2_0  A  {_39222_}
eco_connect spare_g07_AND2x2_0  B  mask_qn0_west
eco_connect spare_g07_AND2x2_0  Y  stub_valid_open0
eco_connect hold4687            A  stub_valid_open0
eco_connect spare_g07_AO21x1_0  A1 {_39225_}
eco_connect spare_g07_AO21x1_0  A2 mask_qn0_west
eco_connect spare_g07_AO21x1_0  Y  stub_sof_open0
eco_connect hold4686            A  stub_sof_open0

eco_connect spare_g10_AND2x2_0  A  {_39226_}
eco_connect spare_g10_AND2x2_0  B  mask_qn1_west
eco_connect spare_g10_AND2x2_0  Y  stub_valid_open1
eco_connect hold4722            A  stub_valid_open1
eco_connect spare_g10_AO21x1_0  A1 {_39229_}
eco_connect spare_g10_AO21x1_0  A2 mask_qn1_west
eco_connect spare_g10_AO21x1_0  Y  stub_sof_open1
eco_connect hold4721            A  stub_sof_open1

eco_connect spare_g13_AND2x2_0  A  {_39230_}
eco_connect spare_g13_AND2x2_0  B  mask_qn2_west
eco_connect spare_g13_AND2x2_0  Y  stub_valid_open2
eco_connect hold4691            A  stub_valid_open2
eco_connect spare_g16_AND2x2_0  A  {_39234_}
eco_connect spare_g16_AND2x2_0  B  mask_qn2_west
eco_connect spare_g16_AND2x2_0  Y  stub_sof_open2
eco_connect hold4690            A  stub_sof_open2

eco_connect spare_g13_AO21x1_0  A1 {_39212_}
eco_connect spare_g13_AO21x1_0  A2 mask_qn3_west
eco_connect spare_g13_AO21x1_0  Y  stub_valid_open3
eco_connect hold4689            A  stub_valid_open3
eco_connect spare_g16_AO21x1_0  A1 {_39217_}
eco_connect spare_g16_AO21x1_0  A2 mask_qn3_west
eco_connect spare_g16_AO21x1_0  Y  stub_sof_open3
eco_connect hold4688            A  stub_sof_open3

# MISSING STARTS
# The start error of station N is an AO32 of release 1.1 (_44493_ and the
# three like it), the missing start in its first product term and the
# misaligned one in its second. A masked station's start register stays low,
# so only the missing start is masked. For station 0 the mask bit's QN takes
# the place of the second copy of the inverted start. For the others, whose
# start nets run above M4, the output is ANDed with (start or not masked),
# where _14776_, _14778_ and _14783_ are the registered starts.
eco_connect _44493_             A3 mask_qn0_west

eco_connect spare_g15_AO22x1_0  A1 {_14777_}
eco_connect spare_g15_AO22x1_0  A2 {_14776_}
eco_connect spare_g15_AO22x1_0  B1 {_14777_}
eco_connect spare_g15_AO22x1_0  B2 mask_qn1_west
eco_connect spare_g15_AO22x1_0  Y  sof_error_open1
eco_connect _44498_             B  sof_error_open1

eco_connect spare_g12_AO22x1_0  A1 {_14779_}
eco_connect spare_g12_AO22x1_0  A2 {_14778_}
eco_connect spare_g12_AO22x1_0  B1 {_14779_}
eco_connect spare_g12_AO22x1_0  B2 mask_qn2_west
eco_connect spare_g12_AO22x1_0  Y  sof_error_open2
eco_connect _44498_             CI sof_error_open2

eco_connect spare_g13_AO22x1_0  A1 {_14784_}
eco_connect spare_g13_AO22x1_0  A2 {_14783_}
eco_connect spare_g13_AO22x1_0  B1 {_14784_}
eco_connect spare_g13_AO22x1_0  B2 mask_qn3_west
eco_connect spare_g13_AO22x1_0  Y  sof_error_open3
eco_connect _44502_             A  sof_error_open3
eco_connect _44504_             A2 sof_error_open3

# AHB SLAVE: A TRANSFER TO 0x0024
# A word transfer to 0x0024 with the core out of reset was refused in release
# 1.1 and now starts a core access. The capture enable of the access
# registers (AND4 _45100_, which also feeds the pending flag) takes it in
# through its inputs A and D, and the ERROR response is dropped. net1752 to
# net1755 are ahb_haddr[2] to [5] at the input buffers, _13962_ a high
# address bit, _13978_ no word access, _13713_ the core reset seen from hclk,
# _13986_ the transfer and _13991_ the slave idle. The new branch of _13978_
# starts at its driver, since joined to its wires near its load it came too
# close to a line end there.
eco_branch_from _13978_ _43702_/Y

eco_connect spare_g32_AND2x2_0  A  net1755
eco_connect spare_g32_AND2x2_0  B  net1752
eco_connect spare_g32_AND2x2_0  Y  mask_haddr_52
eco_connect spare_g32_NOR2x1_0  A  net1754
eco_connect spare_g32_NOR2x1_0  B  net1753
eco_connect spare_g32_NOR2x1_0  Y  mask_haddr_43
eco_connect spare_g32_NAND2x1_0 A  mask_haddr_52
eco_connect spare_g32_NAND2x1_0 B  mask_haddr_43
eco_connect spare_g32_NAND2x1_0 Y  mask_haddr_n
eco_connect spare_g32_AOI21x1_0 A1 {_13962_}
eco_connect spare_g32_AOI21x1_0 A2 {_13962_}
eco_connect spare_g32_AOI21x1_0 B  mask_haddr_n
eco_connect spare_g32_AOI21x1_0 Y  mask_hit
eco_connect spare_g32_NOR2x1_1  A  {_13978_}
eco_connect spare_g32_NOR2x1_1  B  {_13713_}
eco_connect spare_g32_NOR2x1_1  Y  mask_size_ok
eco_connect spare_g32_NAND2x1_1 A  mask_hit
eco_connect spare_g32_NAND2x1_1 B  mask_size_ok
eco_connect spare_g32_NAND2x1_1 Y  mask_access_n
eco_connect spare_g32_OAI21x1_0 A1 {_13986_}
eco_connect spare_g32_OAI21x1_0 A2 {_13986_}
eco_connect spare_g32_OAI21x1_0 B  {_13991_}
eco_connect spare_g32_OAI21x1_0 Y  mask_transfer_idle_n
eco_connect spare_g32_OR2x2_0   A  mask_transfer_idle_n
eco_connect spare_g32_OR2x2_0   B  mask_access_n
eco_connect spare_g32_OR2x2_0   Y  mask_transfer_n

eco_connect spare_g32_AO22x1_0  A1 {_15382_}
eco_connect spare_g32_AO22x1_0  A2 {_13975_}
eco_connect spare_g32_AO22x1_0  B1 mask_hit
eco_connect spare_g32_AO22x1_0  B2 mask_size_ok
eco_connect spare_g32_AO22x1_0  Y  capture_access_term
eco_connect _45100_             A  capture_access_term
eco_connect _45100_             D  capture_access_term

eco_connect spare_g33_AND2x2_0  A  {_39170_}
eco_connect spare_g33_AND2x2_0  B  mask_transfer_n
eco_connect spare_g33_AND2x2_0  Y  hresp_next
eco_connect {u_ahb_slave.ahb_hresp$_DFF_P_} D hresp_next

# INFO VERSION 2
# _13992_ selects the INFO read. Bit 24 is turned off by it (the core read
# data, the other term of _39161_, is never set with it), and bit 25 is ORed
# with it.
eco_connect spare_g34_XOR2x2_0  A  {_39161_}
eco_connect spare_g34_XOR2x2_0  B  {_13992_}
eco_connect spare_g34_XOR2x2_0  Y  info_rdata24
eco_connect {u_ahb_slave.ahb_hrdata[24]$_DFF_P_} D info_rdata24
eco_connect spare_g34_AO21x1_0  A1 {_14015_}
eco_connect spare_g34_AO21x1_0  A2 {_14015_}
eco_connect spare_g34_AO21x1_0  B  {_13992_}
eco_connect spare_g34_AO21x1_0  Y  info_rdata25
eco_connect {u_ahb_slave.ahb_hrdata[25]$_SDFF_PP0_} D info_rdata25
