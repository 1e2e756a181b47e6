# ECO 1 of the top: ID reads 32'h5CCC_0002, and CTRL resets to early_en 1, threshold 24,
# min_iter 2 (max_iter stays 8).

# ID
# A local read loads u_regfile.rsp_rdata from the register case while the request is taken.
# In the resynthesised netlist the address-0 term leaves bit 0 and joins bit 1. Here both old
# cones stay, and a spare multiplexer in front of each flip-flop overrides them while a request
# for address 0 is taken. Both conditions exist as nets:
#   _02038_ = nor2b(nand3(req_seen_low, req_sync, !ack), state == IDLE), the request taken
#   _02191_ = nor2b(req_addr[7:3] != 0, req_addr[2:0] == 0), address 0
set request _02038_
set address0 _02191_
set rsp0 {u_regfile.rsp_rdata[0]$_DFFE_PP_}
set rsp1 {u_regfile.rsp_rdata[1]$_DFFE_PP_}

eco_new_net eco1_id_select_n
eco_spare {sg13g2_nand2_1} $rsp0 [dict create A $request B $address0 Y eco1_id_select_n] \
  "!(request taken && address 0)"

set old0 [eco_net_of $rsp0 D]
eco_new_net eco1_rsp_rdata0_d
eco_connect $rsp0 D eco1_rsp_rdata0_d
eco_spare {sg13g2_mux2_1} $rsp0 [dict create A0 tie A1 $old0 S eco1_id_select_n X eco1_rsp_rdata0_d] \
  "rsp_rdata[0] = address 0 taken ? 0 : old cone"

# the request net is 1 whenever the select is low
set old1 [eco_net_of $rsp1 D]
eco_new_net eco1_rsp_rdata1_d
eco_connect $rsp1 D eco1_rsp_rdata1_d
eco_spare {sg13g2_mux2_1} $rsp1 [dict create A0 $request A1 $old1 S eco1_id_select_n X eco1_rsp_rdata1_d] \
  "rsp_rdata[1] = address 0 taken ? 1 : old cone"

# CTRL reset values
# Every flip-flop resets to 0, so synthesis keeps a register that resets to 1 inverted, with an
# inverter at Q, and its next-state logic gives the complement. The CTRL bits that change keep
# their flip-flops and swap polarity with the one inverter each already has. Scan-in pins stay
# on the flip-flop's own output, so that no chain inverts.
proc driver_of {net_name} {
  foreach iterm [[eco_net $net_name] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [[$iterm getInst] getName] }
  }
  eco_fail "net $net_name has no driver"
}

proc only_load {net_name inst_name pin} {
  set loads [eco_loads $net_name]
  if {$loads ne [list [list $inst_name $pin]]} { eco_fail "$net_name has loads $loads, not only $inst_name/$pin" }
}

proc is_inverter {inst_name} {
  string match sg13g2_inv_* [[[eco_inst $inst_name] getMaster] getName]
}

# a plain register whose D inverter moves to Q: it now resets to 1
proc reset_to_one {register label} {
  set next [eco_net_of $register D]
  set inverter [driver_of $next]
  if {![is_inverter $inverter]} { eco_fail "$register/D is driven by $inverter, not an inverter" }
  only_load $next [[eco_inst $register] getName] D
  set complement [eco_net_of $inverter A]
  set value [eco_net_of $register Q]

  set stored eco1_${label}_q
  eco_new_net $stored
  eco_connect $register D $complement
  eco_connect $register Q $stored
  foreach load [eco_loads $value] {
    if {[eco_scan_only {*}$load]} { eco_connect {*}$load $stored }
  }
  eco_connect $inverter A $stored
  eco_connect $inverter Y $value
  eco_reuse $inverter $register "$label: inverter moved from D to Q, reset value 1"
}

# an inverted register whose Q inverter moves to D: it now resets to 0
proc reset_to_zero {register label} {
  set stored [eco_net_of $register Q]
  set inverter ""
  foreach load [eco_loads $stored] {
    lassign $load name pin
    if {[is_inverter $name]} {
      set inverter $name
    } elseif {![eco_scan_only $name $pin]} {
      eco_fail "$register/Q drives $name/$pin, which is neither its inverter nor scan"
    }
  }
  if {$inverter eq ""} { eco_fail "$register/Q has no inverter" }
  set value [eco_net_of $inverter Y]
  set complement [eco_net_of $register D]

  foreach load [eco_loads $value] { eco_connect {*}$load $stored }
  set next eco1_${label}_d
  eco_new_net $next
  eco_connect $inverter A $complement
  eco_connect $inverter Y $next
  eco_connect $register D $next
  eco_reuse $inverter $register "$label: inverter moved from Q to D, reset value 0"
}

reset_to_zero {u_regfile.min_iter[0]$_DFFE_PP1P_} min_iter0
reset_to_one {u_regfile.min_iter[1]$_DFFE_PP0P_} min_iter1
reset_to_one {u_regfile.threshold[3]$_DFFE_PP0P_} threshold3
reset_to_one {u_regfile.threshold[4]$_DFFE_PP0P_} threshold4
reset_to_one {u_regfile.early_en$_DFFE_PP0P_} early_en
