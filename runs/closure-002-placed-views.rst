Own checks on the placed levels
===============================

``CHECK_VIEWS=placed`` makes the own checks read the placed levels instead of the final
views (doc/checks.rst). It had not run since the flow took over the top's scan stitch, so we
ran it once on the layouts of commit 79018cc::

  make own-checks CHECK_VIEWS=placed CHECK_THREADS=4
  own checks failed: check-flat-timing

Every other check passed on the placed views: the X check on the RTL and the netlists in
both AXI phases, the chains of both levels, the shift simulation (10,935 of 10,935 cells
known after each capture), BIST on the netlists (clean, and all 34 stuck bits found), hold
buffers, SLVT, shift edges and the drop in shift.

Flat timing failed in capture only, on setup at SS::

  capture setup slow worst slack -72.2 ps
  u_mask.u_bist.fail_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1110.49 1182.68  -72.18 (VIOLATED)

This mode times ideal clocks with parasitics estimated from the placement, before the
top's clock tree and repair. The endpoint is the mask BIST's fail register, reached in test
mode through the memory bypass that the engine now compares (record Unknown value in scan
capture). The same path on the final views has +58.3 ps in capture. The mode stays a
development aid and is not part of sign-off; the final views are what ``make own-checks``
reads by default.

=========================  =====================  =====================
Flat timing, worst slack   placed views           final views
=========================  =====================  =====================
func setup, SS             passed                 +241.0 ps
capture setup, SS          -72.2 ps               +58.3 ps
capture hold, FF           +5.2 ps                -4.4 ps
shift setup, SS            passed                 +77.0 ps
=========================  =====================  =====================

The final views' hold figure at FF is the miss that the record on hold margin takes up.
