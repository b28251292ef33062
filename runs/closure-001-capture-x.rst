Unknown value in scan capture
=============================

The shift simulation of the own checks (``make check-shift``) reported that in the
two-pulse capture one of the 10,935 scan cells captured no known value, and the check
passed because it asked only that every chain capture some known values. We made the
check strict first: after each capture every scan cell must hold a known value, and each
cell that does not is named with its chain and position. On the netlists of the clean
sign-off it failed::

  shift check: 2-pulse capture: 10934 of 10935 cells captured a known value, 5356 changed
  shift check: 2-pulse capture: cell 10587 (chain 14 position 382) captured no known value
  shift check: 1-pulse capture: 10935 of 10935 cells captured a known value, 5480 changed
  ERROR: scripts/sim/shift_tb.sv:187: shift check: FAIL, 1 mismatches

Cell 10587 is ``g_port[2].u_port.bist_fail_q``, the top's register of slice 2's BIST fail
flag. Reading its fan-in in the RTL: the slice's fail register is set when its engine
compares in a cycle with ``compare_en`` high, and the engine compared the raw SRAM outputs.
In capture the SRAMs are enabled with known addresses, but their contents were never
written in the simulation (and are random on silicon), so the compare is unknown. In this
pattern the scanned ``compare_en`` of slice 2 was high, the first pulse put X into the
slice's fail register and the second moved it into the top's copy. The mask engine
compares raw SRAM outputs in the same way, so it was a second source of the same kind,
which this pattern did not happen to excite.

The fix is in the RTL. The memory bypass of test mode already feeds the read data
registers with the SRAM write data instead of the SRAM output. Both BIST engines now
compare that same bypassed data (``port_data`` in ``prf_slice_read_regs`` and
``prf_top_mask``), which is the SRAM output in func mode. No cells are added, since the
multiplexer already drives the read data registers, and the comparators become testable
in capture. The bench (all 11 runs) passed on the changed RTL.

The new path runs from the BIST state through the write data multiplexer and the bypass
into the compare, and only exists with ``test_mode`` high. It became the slice's worst
path in the flow's own timing, which leaves ``test_mode`` free.

=====================================  ========================  ========================
Figure                                 before                    after
=====================================  ========================  ========================
Cells with a known value, 2-pulse      10,934 of 10,935          10,935 of 10,935
Cells with a known value, 1-pulse      10,935 of 10,935          10,935 of 10,935
Slice setup slack, routed, SS (flow)   +297.8 ps                 +142.3 ps (capture path)
Slice hold cells                       4.11% of cell area        4.07% of cell area
=====================================  ========================  ========================

The synthesized slice also gave one net of the scan enable's buffer tree 43 loads, over
the floorplan target of 32, which stopped the placement stage's own check. The placement
now sets a design-wide maximum fanout of 32 ahead of its design repair, and the tree ended
at 112 buffers with at most 32 loads a net. Sign-off figures of the changed layouts are in
the record of the clean sign-off that follows.
