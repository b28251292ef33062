Power 3: the second slice base, run by run
==========================================

Every run below is ``make s2-layout THREADS=8`` from the floorplan with the settings of
``flow/prf_slice_1ghz_base2.vars.tcl`` at that point; the power figures are sign-off's
``power_mw`` where a sign-off or ``signoff run --only power`` was made, and otherwise the
power breakdown's total (``make s2-power-breakdown``), which read 0.2 mW above sign-off on
these layouts. Hold cells are the share of standard cell area after routing.

First runs: hold buffers
------------------------

With the grade's settings (SLVT and the kit's XOR2x2/XNOR2x2 RVT kept out of repairs, the
last because the FF RVT library groups their arcs unlike SS, STA-1122), the slice routed
with 1,169 hold cells, 4.70% of its cell area against release 2.1's 2.99% and the 3.1%
target. Traced to their endpoints, 314 sat on bank 1's SRAM write data and 274 on the
operand registers' scan inputs, against 55 and 44 in release 2.1. The tree had a fourth
level (141 cells against 83), which put neighbouring operand flops on leaves up to 17 ps
apart, so scan paths that need about 15 ps with equal clocks fell under the 15 ps margin.
The gated entries themselves were balanced within 0.6 ps.

=====  ===========================================================  ===========  ==========
Run    Change                                                       hold cells   result
=====  ===========================================================  ===========  ==========
1      grade's settings                                             4.70%        too many
2      hold margin 12 ps (derived; Physical design derivations)     3.57%        too many
3      SRAM clock one tree stage ahead (level 2)                    2.34%        input hold
                                                                                 -3.0 ps
4      hold repair on the routed slice's extracted wires, 3 ps      3.13%        too many
5      SRAM clock on the root's net (level 3)                       2.19%        BIST setup
                                                                                 39.9 ps
=====  ===========================================================  ===========  ==========

Run 3 was signed off: every check passed but slack, with hold at FF -3.0 ps from
``scan_in[3]`` and at TT -0.13 ps from ``sel_opnd[14]``. The input budget counts from the
mean clock arrival, which the routed tree put 13 ps earlier than the estimates, so the
repair on the routed slice was added. In run 5 the BIST compare of capture was the
slice's worst setup path (39.9 ps in the flow), which the flat check reads 7 ps worse.

Power runs
----------

Run 6 repaired setup to 55 ps, which the BIST compare needed (later derived again as 50
ps). Its sign-off passed every check but the goals:

.. code-block:: text

   fail power_mw: 23.244 (at most 23)
   fail leakage_power_mw: 0.0043585 (at most 0.0021669)

The repairs had made 2,174 cells LVT (947 in release 2.1), which leaked 3.2 uW. The runs
after it took one lever each:

=====  ======================================================  =========  =========  =====
Run    Lever                                                   power mW   leakage    kept
=====  ======================================================  =========  =========  =====
6      setup margin 55 ps                                      23.244     4.36 uW    yes
7      LVT to RVT in the tree stage where 60 ps stay           23.108     2.41 uW    yes
8      sizes recovered with the slack above the margin         23.130     2.58 uW    no
9      RVT clock tree cells                                    (-0.10)    (-0.06)    no
10     LVT to RVT on the routed slice, 52 ps                   (-0.01)    (-0.60)    yes
11     margins from this base's flat reading: 50 and 48 ps     23.001     1.96 uW    part
12     30 ps more setup at the BIST fail register only         (+0.39)    --         no
13     run 11's margins with an LVT clock tree                 23.102     2.28 uW    part
final  LVT to RVT on the routed slice down to 54 ps            23.102     2.29 uW    yes
=====  ======================================================  =========  =========  =====

Figures in parentheses are the breakdown's change against the run before (mW, uW). In run 8 the
recovery resized only 12 cells; the change was noise and the option was taken out. Run 12
changed the tree itself (152 to 164 cells) and took hold cells to 3.17%, so it was taken out.

Run 11, with the RVT tree, met the leakage target, but the top laid out on its slice
could not be aligned: with the slices within 10 ps at FF they were 12 to 21 ps later at SS,
since the slice's RVT tree slows more from FF to SS than the top's LVT tree, and the SS
limit is 10 ps. Run 13 went back to the LVT tree. On its top the flat check read slice 3's
BIST compare at 35.4 ps against 48.4 ps in the slice's flow, 13 ps worse and under the flat
check's 40 ps, so the final run keeps 54 ps there (Physical design derivations, The
grade's second slice base); flat capture then read 43.2 ps.

The final slice
---------------

The recording run of sign-off (``SIGNOFF_FLAGS=--record``; final DEF SHA-256 begins
f402f8a4) passed every check but the two goals, which stand in ``signoff/pending``:

.. code-block:: text

   OPEN  goals        10 of 12 items passed
           fail power_mw: 23.102 (at most 23)
           fail leakage_power_mw: 0.0022911 (at most 0.0021669)
   SIGNOFF OPEN prf_slice_1ghz_base2 (not signed off): 29 passed; open: goals

Against release 2.1's grade slice, from the recording runs of sign-off, the breakdowns and
the own checks (``make own-checks-b3``):

=====================================  =================  ==================
Figure                                 release 2.1 slice  second slice base
=====================================  =================  ==================
power at the workload (sign-off)       23.737 mW          23.102 mW
leakage                                2.167 uW           2.291 uW
breakdown total                        23.918 mW          23.277 mW
  write-back stages                    3.818 mW           3.130 mW
  crossbar and operand registers       3.695 mW           3.788 mW
  read data registers                  2.019 mW           1.996 mW
  bank glue                            0.844 mW           0.908 mW
  clock network                        4.250 mW           4.077 mW
  register clock pins                  2.673 mW           2.398 mW
  register data                        2.951 mW           2.452 mW
  combinational logic                  4.049 mW           4.293 mW
  hold buffers                         0.320 mW           0.168 mW
setup at SS, func / capture / shift    128.4 / 64.8 /     114.5 / 70.3 /
                                       779.9 ps           847.3 ps
hold at FF, every mode                 12.6 ps            11.6 ps
hold at SS, every mode                 34.8 ps            27.8 ps
gated minus other registers, FF / SS   --                 -1.6 / -0.3 ps
tree cells                             83                 145
hold buffers                           3.08%              2.07%
SLVT cells                             0.10%              0.00%
cell area                              1,877.8 um2        1,857.3 um2
utilization (sign-off)                 52.3%              52.0%
placed cells                           12,290             11,847
wire length                            161,137 um         161,296 um
chains                                 3 x 739 + 207      3 x 739 + 208
drop at the workload (sign-off)        0.31%              0.35%
drop in shift, VDD / VSS               0.198 / 0.232%     0.198 / 0.232%
mutants (sign-off)                     100%               100%
=====================================  =================  ==================

The breakdown reads 0.64 mW less than release 2.1's: the write-back stages draw 0.69 mW
less, their clock pins 0.28 mW less and the hold buffers 0.15 mW less, but combinational
logic draws 0.24 mW more and the crossbar 0.09 mW more. Each converted select moves between
the entries every cycle, so 128 AND terms switch where one select line stood still; the
tree's fourth level and the repair buffers that the BIST compare's margin asks for on the
write and read data nets add the rest. The estimate of 0.6 to 1.0 mW held for the stages
themselves, but the crossbar gave part of it back.

Not tried: a tree that balances the gates without a fourth level (the tree builder offers
no control for it), and placement weighted by activity (the placer weights by timing only).
