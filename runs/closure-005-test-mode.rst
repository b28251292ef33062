Test mode and the return from scan shift
========================================

The interface specification's section Test mode gave, for the first time, what the mask
operands show in capture mode and how the block returns to functional operation after a
scan shift. Two bench runs now check it: ``capture`` (extended) and ``capture_mask`` (new).
Both ran in the testbench under the RTL of release 1.0 (``make tb-run``, Verilator) and in
sign-off's bench (``signoff run signoff/prf_top.toml --only lock,design,bench``, and the
slice's run with ``bench,mutants,coverage``): 15 of 15 bench items passed at each level.

Return from a scan shift
------------------------

``capture`` shifts 3 and then 7 whole rounds in mid-traffic, then brings ``scan_en`` and
``test_mode`` low and holds both resets for exactly their minimum lengths (16 core cycles, 2
AXI cycles), once at each AXI phase. Before the shifts BIST is busy, FORCE_REPLAY is set, the
counters and ERROR.WB_CONFLICT are non-zero and CONFIG is 0. The run checks ``ready`` from
A+1 of the falling reset, one access of each kind in the first cycle of ``ready``, CONFIG
reading 0x1 on the first AXI transfer and STATUS, ERROR, the counters and BIST_STATUS at
their reset values. It passed on the RTL as it stood. Seen to fail in scratch copies:
without the reset of FORCE_REPLAY (CONFIG read 0x3), without the reset of the BIST state
(STATUS read 0x3), and with the model's scan shift left out.

On the final netlists (sign-off's gatesim, in the recording run of release 1.1) the run
failed with 49 errors: the replay of invalid requests read non-zero during each shift. In
the netlists ``ready`` is a scan cell and toggled with the shifted data, which ended the
reference model's reset in mid-shift, so the model judged requests made during the shift.
The RTL, with no chains, never showed it. The model now stays in reset from the shift until
the core reset that follows it; sign-off's gatesim then passed (24 of 24 items).

Mask operands in capture mode
-----------------------------

Cause. The first run of ``capture_mask`` failed on the RTL against the specification's
text in two cases, and in both the text was wrong, not the RTL:

- The text gave the bypass window of a mask operand in capture mode as W = R+6-D to R+3.
  The pipeline's window is W = R+5-D to R+3, as in func mode (specification, Bypass window:
  stage D holds W = R+5-D), so a write of the own tag at W = R+5-D comes from bypass stage D.
  46 of 184 operands judged from the read data registers disagreed, all of this kind.
- The text gave the march's write value for a request whose R+4 falls while BIST is busy.
  The mask engine drives the write port only once its march runs, eight cycles after BUSY
  rises, and mask requests are refused from H+1, so every granted request has passed R+4
  by then and shows the mask write-back data of R+6-D. All six such operands disagreed.

Fix. The interface specification (Test mode) now gives the window W = R+5-D to R+3 and the
rule for a request just before START; the reference model and the hand cases follow it.
A third finding came with the fix: with ``test_mode`` high through a march, every slice
engine compares the memory bypass data and BIST_STATUS read 0x0F1 once the slices' marches
had ended. The interface specification (BIST) now says that BIST is a func-mode operation
and ``test_mode`` must be low from the start of the march until BUSY falls; the run brings
``test_mode`` low in H+6.

After. In seed 1 the model judged 138 mask operands from the read data registers, 136 from
bypass stages and 6 with BIST pending, none wrong; 176 vector operands from the memory
bypass. With the pins of R+5-D expected in place of R+6-D, and with the mask's memory bypass
removed from the RTL, the run failed in scratch copies.
