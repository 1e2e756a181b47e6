# ECO 1 of the partition: the version field of register 4 (bits 31:16 of the read data) goes
# from 16'h0001 to 16'h0002. Register 4 is read into u_bist.cfg_rdata from a case on
# u_bist.request_addr each cycle, so bit 16 now reads 0 there and bit 17 reads 1; every other
# address reads as before. In the resynthesised netlist the two bits' input cones lose and gain
# the address-4 term; here the old cones stay and one spare multiplexer in front of each flip-flop
# selects the constant at address 4. The address-4 decode already exists:
#   _10248_ = nor2(nand2(nor2(request_addr[0], request_addr[1]), request_addr[2]), request_addr[3])
#           = request_addr == 4
set is4 _10248_

# bit 16: 0 at address 4, the old cone elsewhere (A1 stays on its tie net, which is low)
set r16 {u_bist.cfg_rdata[16]$_DFF_PN0_}
set old16 [eco_net_of $r16 D]
eco_new_net eco1_cfg_rdata16_d
eco_connect $r16 D eco1_cfg_rdata16_d
eco_spare {sg13g2_mux2_1} $r16 [dict create A0 $old16 A1 tie S $is4 X eco1_cfg_rdata16_d] \
  "cfg_rdata[16] = request_addr == 4 ? 0 : old cone"

# bit 17: 1 at address 4 (the select itself is 1 there), the old cone elsewhere
set r17 {u_bist.cfg_rdata[17]$_DFF_PN0_}
set old17 [eco_net_of $r17 D]
eco_new_net eco1_cfg_rdata17_d
eco_connect $r17 D eco1_cfg_rdata17_d
eco_spare {sg13g2_mux2_1} $r17 [dict create A0 $old17 A1 $is4 S $is4 X eco1_cfg_rdata17_d] \
  "cfg_rdata[17] = request_addr == 4 ? 1 : old cone"
