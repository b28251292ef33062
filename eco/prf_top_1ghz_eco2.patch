# ECO 2's new logic, written over the nets of release 2.1's grade top (its final netlist)
# and the new register's output. scripts/eco_proof.py maps these functions onto the spare
# types and proves the patched base equal to the synthesized patched RTL at every sink.
#
# Nets of the base read here:
#   _01336_   u_reset.core_q, inverted (the core reset)
#   _02890_   not (BIST idle and a START taken), the clear of DONE
#   _02270_   BIST busy (state not idle)
#   _00007_ to _00012_, _00019_ and _00020_
#             the six request valids and the two mask request valids, inverted (flop outputs)
#   _02234_   a read taken on the AXI port (rdata_q loads)
#   _02268_   a mapped read address below 0x020
#   _02260_   axi_araddr[2] or axi_araddr[3]
#   net5395   axi_araddr[4], after its port buffers
#   _02271_   a mapped read of BIST_STATUS (0x024)
#   net8370, _02287_, _02311_
#             the old next values of rdata_q[0], [1] and [3]

# REFUSED: cleared by the core reset and by an accepted START, set while BIST is busy by
# any request or mask request, and held otherwise
u_bist.refused_q$_SDFFE_PP0P_/D = !_01336_ & (!u_bist.refused_q$_SDFFE_PP0P_/QN & _02890_ | _02270_ & !(_00007_ & _00008_ & _00009_ & _00010_ & _00011_ & net5410 & _00019_ & _00020_))

# ID bits 1:0 read 0x02 in place of 0x01
u_axi.rdata_q[0]$_DFFE_PP_/D = net8370 & !(_02234_ & _02268_ & !_02260_ & !net5395)
u_axi.rdata_q[1]$_DFFE_PP_/D = _02287_ | _02234_ & _02268_ & !_02260_ & !net5395

# BIST_STATUS bit 3 reads REFUSED
u_axi.rdata_q[3]$_DFFE_PP_/D = _02311_ | _02234_ & _02271_ & !u_bist.refused_q$_SDFFE_PP0P_/QN
