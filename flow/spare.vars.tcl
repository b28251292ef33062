# Spare cell clusters of the 1.0 GHz speed grade (Physical design, Spare cells)

# One cluster: x1 LVT cells for counter and register fields, select decodes, status
# and BIST control, a repeater, two scan flops and the ties for every input. The
# kit has no two-input mux, so AO22 stands in for one. Channel clusters leave out
# the flops.
set SPARE_CELLS {
  inv_0 INVx1_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  inv_2 INVx1_ASAP7_75t_L
  inv_3 INVx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  aoi22_0 AOI22x1_ASAP7_75t_L
  oai22_0 OAI22x1_ASAP7_75t_L
  xor2_0 XOR2x1_ASAP7_75t_L
  ao22_0 AO22x1_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L
  repeater_0 BUFx4_ASAP7_75t_L
  flop_0 SDFHx1_ASAP7_75t_L
  flop_1 SDFHx1_ASAP7_75t_L
  tielo_0 TIELOx1_ASAP7_75t_L
  tiehi_0 TIEHIx1_ASAP7_75t_L
}

# Inputs of these cells go high, every other input low, the flops' D included
set SPARE_TIE_HIGH_ROLES {nand2_* aoi22_* ao22_*}
