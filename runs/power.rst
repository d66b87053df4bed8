Power
=====

Release 1.1 recovers power on the sustained workload. The goals are on
sign-off's ``power_mw`` of the locked bench's ``+test=workload`` run at TT:
the lane at most 26.0 mW, the top with its four lanes at most 126.0 mW.
This record holds the release 1.0 baseline by class and unit, and the
flow's own power report that judges ideas at a layout stage.

How power is split
------------------

``scripts/power_report.py`` reads a per-instance power table (sign-off's
``power/instances.tsv`` or the flow's own, same columns) and the netlist
of the same layout, and prints the level's power by class and by unit with
internal and switching parts (``--json`` writes the figures).

- **Classes.** *Registers*: flops and latches. *Clock tree*: clock gates
  and every cell that drives a clock net or has an input on one (the nets
  from each clock pin of a register, clock gate, macro or block back to the
  port, through gates and single-input cells). *Macros*: cells that are not
  the kit's standard cells (*blocks* for the lanes at the top).
  *Combinational*: the rest. These give exactly sign-off's
  ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``
  and ``macro_power_mw`` less the analysis figures, on all four levels.
- **Units.** A register, clock gate or macro belongs to the RTL instance in
  its name (``u_wb_pipe.bypass_data[0]$_DFF_P_`` to ``u_wb_pipe``), a lane
  block to itself (``u_lane0``), a clock buffer to *clock tree*, a buffer or
  inverter between a port and the logic to *port buffers*.
- **Rule for a combinational cell** (``--rule fanout``, the default): it
  belongs to the units that its output cone reaches through combinational
  cells, that is the unit of each register, clock gate enable, macro or
  block input at the cone's ends; *scan* for the scan pins SE and SI,
  *outputs* for an output port. A cell whose cone reaches several units is
  shared equally among them (1,451 cells and 2.0 mW of the lane, 2,761
  cells and 2.2 mW of the top). ``--rule fanin`` uses the units whose
  outputs reach the cell's inputs instead (*inputs* for input ports).

The script stops on a line of the table that it cannot parse, a missing
file, an instance that the netlist lacks (or the table lacks, or that has
another cell there) and a cell that no Liberty view describes; ``make
power-report-fails`` shows it on ``tests/cases/power_*.tsv``.

Release 1.0 baseline
--------------------

Run: sign-off's power tables of the release 1.0 run (commit 603e4c3, ``make
signoff --release`` from a clean clone, 2026-12-25), in
``/var/cache/navigatrix/rel2-build``, with each level's final netlist::

  R=/var/cache/navigatrix/rel2-build
  python3 scripts/power_report.py --table $R/signoff/prf_lane/power/instances.tsv \
    --netlist $R/lane/final.v --analysis fakeregfile_64x64=1.5 --json lane.json
  python3 scripts/power_report.py --table $R/signoff/prf_top/power/instances.tsv \
    --netlist $R/top/final.v --liberty $R/abstract/prf_lane_TT.lib --block prf_lane \
    --analysis fakeram7_64x256=3 --analysis prf_lane=27.341514509038984 --json top.json
  # ECO 1 and ECO 2 the same, with prf_top_eco1 and eco1/final.v, prf_top_eco2 and eco2/final.v

The level total is the table plus the macros' analysis power (1.5 mW per
``fakeregfile_64x64``, 3 mW per ``fakeram7_64x256``) and, at the top, the
lane's own sign-off figure for each of the four lanes: it is sign-off's
``power_mw`` to the microwatt on all four levels. Figures in mW.

=====  ======  =================  ====================  ===========  =================
Level  Table   Macros (analysis)  Lanes                 Level total  Sign-off power_mw
=====  ======  =================  ====================  ===========  =================
lane   15.342   12.000 (8 x 1.5)                             27.342             27.342
top    17.559      6.000 (2 x 3)  109.366 (4 x 27.342)      132.925            132.925
ECO 1  17.642      6.000 (2 x 3)  109.366 (4 x 27.342)      133.008            133.008
ECO 2  17.652      6.000 (2 x 3)  109.366 (4 x 27.342)      133.018            133.018
=====  ======  =================  ====================  ===========  =================

=====  =============  ======  ========  =========  =======  ======
Level  Class          Cells   Internal  Switching  Leakage  Total
=====  =============  ======  ========  =========  =======  ======
lane   combinational  23,723     2.246      6.146   0.0037   8.396
lane   registers       3,860     3.790      1.043   0.0011   4.834
lane   clock tree        382     0.672      1.160   0.0013   1.833
lane   macros              8     0.000      0.279   0.0000   0.279
top    combinational  32,063     3.683      7.357   0.0934  11.133
top    registers       4,296     4.237      0.254   0.0018   4.494
top    clock tree        375     0.632      1.300   0.0011   1.933
top    macros              2     0.000      0.000   0.0000   0.000
top    blocks              4     0.000      0.000   0.0000   0.000
ECO 1  combinational  32,320     3.693      7.400   0.0946  11.187
ECO 1  registers       4,313     4.257      0.256   0.0018   4.515
ECO 1  clock tree        375     0.632      1.307   0.0011   1.940
ECO 1  macros              2     0.000      0.000   0.0000   0.000
ECO 1  blocks              4     0.000      0.000   0.0000   0.000
ECO 2  combinational  32,181     3.716      7.416   0.0937  11.226
ECO 2  registers       4,296     4.237      0.254   0.0018   4.493
ECO 2  clock tree        375     0.632      1.301   0.0011   1.933
ECO 2  macros              2     0.000      0.000   0.0000   0.000
ECO 2  blocks              4     0.000      0.000   0.0000   0.000
=====  =============  ======  ========  =========  =======  ======

Lane by unit (fan-out rule):

============  =====  ========  =========  =====  =====  =========  =====  ======
Unit          Cells  Internal  Switching  Total  Comb.  Registers  Clock  Macros
============  =====  ========  =========  =====  =====  =========  =====  ======
u_crossbar    7,926     1.543      2.225  3.770  2.810      0.943  0.017   0.000
u_wb_pipe     3,045     2.303      1.297  3.600  0.979      2.621  0.000   0.000
clock tree      350     0.647      1.147  1.795  0.000      0.000  1.795   0.000
port buffers  1,131     0.301      0.763  1.065  1.065      0.000  0.000   0.000
u_bank3       1,603     0.251      0.452  0.703  0.447      0.165  0.000   0.090
u_buffer2     1,993     0.222      0.473  0.695  0.537      0.152  0.005   0.000
u_buffer3     1,998     0.221      0.467  0.688  0.533      0.150  0.005   0.000
u_bank0       1,531     0.252      0.412  0.664  0.395      0.166  0.000   0.103
u_bank1       1,526     0.243      0.392  0.635  0.416      0.167  0.000   0.052
u_bank2       1,568     0.245      0.387  0.632  0.434      0.164  0.000   0.034
u_buffer1     1,916     0.196      0.294  0.490  0.332      0.153  0.005   0.000
u_buffer0     1,883     0.189      0.228  0.418  0.261      0.151  0.005   0.000
scan            967     0.076      0.040  0.117  0.117      0.000  0.000   0.000
outputs         538     0.019      0.051  0.070  0.070      0.000  0.000   0.000
============  =====  ========  =========  =====  =====  =========  =====  ======

Top by unit (fan-out rule), base in full and the ECO revisions' totals.
*u_lane0* to *u_lane3* are the top's logic whose cones end at a lane's
inputs; the lanes' own power is in their 4 x 27.342 mW:

================  ======  ========  =========  =====  =====  =========  =====  ===========  ===========
Unit              Cells   Internal  Switching  Total  Comb.  Registers  Clock  ECO 1 total  ECO 2 total
================  ======  ========  =========  =====  =====  =========  =====  ===========  ===========
port buffers       4,613     1.034      3.055  4.090  4.090      0.000  0.000        4.090        4.092
u_alloc           17,348     2.049      0.487  2.584  0.754      1.826  0.004        2.584        2.583
clock tree           359     0.627      1.300  1.927  0.000      0.000  1.927        1.935        1.928
u_load_return      1,968     1.276      0.274  1.551  0.503      1.048  0.000        1.551        1.551
u_lane3              845     0.489      0.742  1.248  1.248      0.000  0.000        1.249        1.249
u_write_ctrl       3,178     0.883      0.309  1.193  0.414      0.779  0.000        1.193        1.194
u_forward          2,657     0.707      0.415  1.123  0.593      0.529  0.000        1.124        1.124
outputs            1,262     0.340      0.645  0.986  0.986      0.000  0.000        0.986        1.064
u_lane0              655     0.308      0.616  0.933  0.933      0.000  0.000        0.936        0.934
u_read_arb         1,003     0.423      0.363  0.787  0.510      0.277  0.000        0.848        0.790
u_lane2              362     0.231      0.355  0.593  0.593      0.000  0.000        0.594        0.596
u_lane1              206     0.079      0.179  0.261  0.261      0.000  0.000        0.262        0.261
scan               1,573     0.071      0.171  0.246  0.246      0.000  0.000        0.254        0.248
u_regfile            378     0.020      0.000  0.021  0.001      0.020  0.000        0.021        0.021
u_axi_slave          314     0.007      0.000  0.007  0.000      0.007  0.001        0.007        0.007
(top)                  9     0.003      0.000  0.004  0.000      0.004  0.000        0.004        0.004
u_reset_sync           5     0.003      0.000  0.003  0.000      0.003  0.000        0.003        0.003
u_axi_reset_sync       5     0.002      0.000  0.002  0.000      0.002  0.000        0.002        0.002
================  ======  ========  =========  =====  =====  =========  =====  ===========  ===========

The fan-in rule (``--rule fanin``) tells where the lane's logic is fed
from instead: the crossbar's operand logic then goes mostly to the write-back
pipe's registers and the input ports that feed it, and the 512 cells with
no input are the tie cells:

============  =====  ========  =========  =====  =====  =========  =====  ======
Unit          Cells  Internal  Switching  Total  Comb.  Registers  Clock  Macros
============  =====  ========  =========  =====  =====  =========  =====  ======
u_wb_pipe     7,100     2.246      3.070  5.317  2.696      2.621  0.000   0.000
inputs        9,035     0.845      1.417  2.264  2.264      0.000  0.000   0.000
clock tree      350     0.647      1.147  1.795  0.000      0.000  1.795   0.000
u_crossbar    1,311     0.891      0.203  1.095  0.135      0.943  0.017   0.000
port buffers  1,131     0.301      0.763  1.065  1.065      0.000  0.000   0.000
u_bank0       1,087     0.254      0.366  0.620  0.351      0.166  0.000   0.103
u_bank1       1,019     0.255      0.332  0.588  0.368      0.167  0.000   0.052
u_bank3         977     0.247      0.303  0.550  0.295      0.165  0.000   0.090
u_bank2         994     0.242      0.286  0.528  0.330      0.164  0.000   0.034
u_buffer0     1,097     0.196      0.209  0.404  0.248      0.151  0.005   0.000
u_buffer1     1,155     0.202      0.201  0.404  0.245      0.153  0.005   0.000
u_buffer2     1,125     0.192      0.168  0.360  0.202      0.152  0.005   0.000
u_buffer3     1,079     0.188      0.162  0.351  0.196      0.150  0.005   0.000
============  =====  ========  =========  =====  =====  =========  =====  ======

What the baseline says: of the lane's 27.34 mW, 12 mW is the macros'
analysis figure and the cells' 15.34 mW is 55% combinational (6.15 mW of
it switching), 32% registers and 12% clock tree; the registers' power is mostly internal. The crossbar and the write-back pipe take 7.4 mW between
them. At the top, the four lanes are 109.4 mW of 133.0; the top's own
17.6 mW is led by the 4,613 port buffers (4.1 mW) and the allocator
(2.6 mW). ECO 1 and ECO 2 add 0.08 and 0.09 mW to the base.

The flow's own report at a layout stage
---------------------------------------

``make power-lane STAGE=cts`` and ``make power-top STAGE=cts``
(``scripts/power_stage.py``) judge an idea at the clock tree or global
route, before detailed routing. Output in ``build/power/LEVEL_STAGE[TAG]``
(``report.txt``, ``report.json``, ``instances.tsv`` and each step's log).

1. **Activity** (``scripts/power_activity.py``): the stage's netlist runs
   under the bench in Verilator, gate level with the kit's cell models
   (``scripts/cell_models.py``), and the whole run is dumped as SAIF
   (``--trace-saif --trace-underscore``). The lane runs in the top's bench
   with the top as RTL and the lane netlist in place of the lane RTL; only
   ``dut.u_lane0`` is traced. The top's netlist runs with its lanes as RTL,
   their ports traced. As in sign-off's activity run, state that nothing
   sets starts at 0 (each flop of the netlist at the state that a 0 on its
   data input loads); random contents or flops at QN 0 toggle the read
   checks on rows that no test wrote. A netlist that did not change is not
   verilated again.
2. **Power** (``scripts/power_instances.tcl`` in ``openroad``): the stage's
   DEF with the kit's TT Liberty and the macro views of ``build/views``,
   the ports' loads and drives of the functional SDC, parasitics from a
   global route of its own (``PARASITICS=placement`` for the placement
   estimate; the stage's SPEF at final), then the SAIF. Like sign-off's
   power step it reads the macros' and lanes' clock-to-output arcs as
   combinational and drops the clocks before the activity, or the activity
   of a macro or lane output never reaches the logic it drives, which then
   counts no power. Every signal pin must have its activity from the run,
   or the step stops. It writes the table in sign-off's format.
3. **Report**: ``power_report.py`` on the table, plus 1.5 mW per
   ``fakeregfile_64x64``, 3 mW per ``fakeram7_64x256`` and, at the top, the
   lane's total (``power-lane`` at the same stage and tag, or ``LANE_MW=``)
   for each of the four lanes.

Parameters: ``STAGE`` (cts), ``POWER_FROM`` (the build folder, ``build``),
``REVISION`` (the top's folder: top, eco1, eco2), ``BENCH_FILES``
(``tb/bench.f``), ``BENCH_TOP`` (``prf_tb``), ``BENCH_DUT`` (``dut``),
``PLUSARGS`` (``+test=workload``), ``BENCH_ROOT`` (where the file list's
paths start; an ECO revision's ``src``), ``PARASITICS``, ``LANE_MW``,
``POWER_TAG``, ``POWER_THREADS`` (4). Another bench::

  make power-lane STAGE=cts BENCH_FILES=tb/power.f BENCH_TOP=prf_power_tb PLUSARGS=+test=idle POWER_TAG=_idle

A bench that prints a verdict line must print BENCH PASS; one that prints
none must end with status 0 and no error.

Calibration on release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the release 1.0 run's layouts, 2026-12-25, at this record's
commit::

  make power-lane STAGE=final POWER_FROM=/var/cache/navigatrix/rel2-build POWER_TAG=_rel10
  make power-top  STAGE=final POWER_FROM=/var/cache/navigatrix/rel2-build POWER_TAG=_rel10
  make power-top  STAGE=final POWER_FROM=/var/cache/navigatrix/rel2-build POWER_TAG=_rel10 \
    REVISION=eco1 BENCH_ROOT=/var/cache/navigatrix/rel2-build/eco1/src
  make power-lane STAGE=cts   POWER_FROM=/var/cache/navigatrix/rel2-build POWER_TAG=_rel10
  make power-top  STAGE=cts   POWER_FROM=/var/cache/navigatrix/rel2-build POWER_TAG=_rel10
  # and the cts pair again with PARASITICS=placement

Figures in mW; at final the flow's own ``final_TT.spef``:

=====  ===============  ========  ==========  ==========  ===============  ========  ====================
Level  Class            Sign-off  Own, final  Difference  of it switching  Own, cts  Own, cts (placement)
=====  ===============  ========  ==========  ==========  ===============  ========  ====================
lane   combinational       8.396       8.626  +0.230      +0.226              8.135                 7.794
lane   registers           4.834       4.885  +0.052      +0.050              4.890                 4.833
lane   clock tree          1.833       1.876  +0.042      +0.042              1.949                 1.860
lane   macros              0.279       0.289  +0.010      +0.010              0.320                 0.306
lane   table              15.342      15.676  +0.335                         15.293                14.792
lane   **level total**    27.342      27.676  +0.335                         27.293                26.792
top    combinational      11.133      11.312  +0.179      +0.181             10.633                10.268
top    registers           4.494       4.510  +0.016      +0.015              4.524                 4.504
top    clock tree          1.933       1.982  +0.050      +0.051              2.112                 1.986
top    macros              0.000       0.000  +0.000      +0.000              0.000                 0.000
top    table              17.559      17.805  +0.245                         17.269                16.758
top    **level total**   132.925     134.509  +1.584                        132.442               129.928
=====  ===============  ========  ==========  ==========  ===============  ========  ====================

- **Final against sign-off**: the lane reads **+0.335 mW (+1.2%)** over
  sign-off's 27.342, the base top **+1.584 mW (+1.2%)** over 132.925 (its own
  cells +0.245, the four lanes 4 x 0.335) and ECO 1 **+1.585 mW (+1.2%)**,
  134.593 over 133.008 (own cells 17.889 against 17.642). The difference is
  switching power alone: the flow's final extraction holds 61.50 pF of the
  lane's nets against 56.88 pF in sign-off's own extraction. On sign-off's
  SPEF (``parasitics/TT.spef``) the same activity gives 15.355 mW for the
  lane's cells (sign-off 15.342) and 17.571 for the top's (sign-off 17.559):
  the activity and the power engine agree with sign-off to 0.1%, and the
  pins' toggle counts match sign-off's to within one transition (the SAIF
  counts the first change from the start state).
- **Clock tree stage against final** (same flow): with the global route
  estimate, cts reads 0.383 mW under final on the lane and 2.067 mW under it
  on the top, and **0.048 mW under sign-off on the lane and 0.484 mW under it
  on the top**. With the placement estimate cts reads 0.884 mW (lane) and
  4.581 mW (top) under final, 0.550 and 2.997 under sign-off. Route repair
  adds 781 combinational cells to the lane and 620 to the top between cts
  and final. So, read at cts with the default estimate, the goals are about
  **lane at most 26.05 mW** and **top at most 126.5 mW** on this report
  (goal plus the cts-to-sign-off offset of release 1.0; an idea that moves
  route repair or the wires moves that offset too).

Run time of one stage report (4 threads): the lane at cts **8 min 32 s**
with a new netlist (activity 302 s, nearly all of it verilating and
compiling; power 204 s; report 6 s) and **3 min 42 s** when only the layout
or the plusargs changed (activity 12 s). The top at cts **6 min 39 s** with
a new netlist (activity 156 s, power 236 s of which 140 s global route,
report 7 s) and **4 min 12 s** otherwise. At final, on the SPEF: lane 9 min
(activity 314, power 216, report 11 s), top 5 min 12 s (165, 118, 29 s).

Release 1.1
-----------

Each change below was judged on sign-off's power check (``signoff run
--only power``) of the flow's routed layout, or, for the clock tree
settings, on the clock power of the tree stage. Figures in mW on the
workload at TT.

Lane: writeback and parity gates (b9c07a2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The baseline put 2.62 mW in ``u_wb_pipe``'s 1,164 flops, all clocked every
cycle, and 0.53 mW in the banks' 512 parity flops, enabled by a feedback
mux. The workload leaves a third of the writeback bus cycles idle, and the
core drives random words on an idle bus, which the second data register
carried into the banks' write muxes, the 24 write buffer entries and the
crossbar. The second data register and the bypass slot of each bus now load
behind a clock gate opened by the bus's valid (new lane input
``ctl_wb_valid``, from the top's port valid register), and the parity flops
sit behind one gate for each group of eight rows, opened by a commit to the
group. The port register still takes every edge: gating it would need the
valid from the pins, 610 ps into the cycle, at 24 gates across four lanes.

========================  ===========  ==========
Lane, sign-off power      Release 1.0  b9c07a2
========================  ===========  ==========
sequential                      4.834       3.823
combinational                   8.396       7.488
clock                           1.833       1.861
macros (pins and 12.0)         12.279      12.311
total                          27.342      25.484
========================  ===========  ==========

Clock tree settings (c474422)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The baseline's lane tree had 342 buffers, 118 of them BUFx12f, for 3,860
sinks. On the placed lane of b9c07a2 the tree step alone was run with seven
settings, each followed by a power report at TT with the clock's own
activity on placement parasitics (scratch sessions, not kept in the
repository):

=======  ===================  =======  =====  =================  ============
Setting  Leaf buffers         Cluster  Slew   Latency (ps)       Clock power
=======  ===================  =======  =====  =================  ============
v0       BUFx4, x8, x12f      24       50     191 to 207         1.27
v1       BUFx4, x8, x12f      32       60     208 to 223         1.22
v2       BUFx4, x8, x12f      40       60     200 to 213         1.16
v3       BUFx4, x8            24       60     206 to 221         1.08
v4       BUFx4, x8, x12f      32       50     204 to 223         1.31
v5       BUFx4, x8            24       50     234 to 250         1.15
v6       BUFx4, x8            32       60     200 to 212         1.08
v7       BUFx4, x8            24       70     206 to 223         1.11
=======  ===================  =======  =====  =================  ============

v0 is release 1.0's setting. The gain comes from leaving out the BUFx12f
leaves: in release 1.0's lane each drew about 2.5 uW of internal power,
against about 1 uW for a BUFx8 leaf. The slew stays under sign-off's clock
limit of 60 ps at TT (52 ps at SS at a register after the tree; sign-off
read 36.3 ps at TT on the routed lane). v6 has the least latency of the two cheapest and was taken for
both levels. The routed lane of c474422 read 25.215 mW in sign-off's power
check (clock 1.635 mW), and its whole run with ``--record`` gave the same
figure (``runs/signoff.csv``, commit 34820a3).

On the top the same setting saved 0.24 mW of clock power on release 1.0's
placed top (1.82 to 1.58 mW), but on the placed top with the top's own
gates (below) it put the registers about 55 ps later than release 1.0's
setting did at the same placement (latency 227 to 482 ps against 179 to
411 ps). The reset's bound from its pin to the synchronizer counts its
arrival from the registers' mean clock arrival, and failed: -39.7 ps at the
tree, -10.4 ps at the final stage, where that layout's sign-off power check
read 122.34 mW. The top went back to release 1.0's setting (b063a47).

Top: register gates (top-clock-gating)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven groups of the top's registers now load behind clock gates whose
enables come from registers and never from the allocation loop's grants
(``runs/top-clock-gating.rst``). Alone, on release 1.0's lane, they took
the top's own cells from 17.56 to 15.87 mW.

ECO revisions on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rebuilt with their own scripts, both ECOs went over the budget of 300 cells
added or moved. ECO 1 (344 added, 19 moved): the base's synthesis had folded
every bank comparison of the read arbitration into gates with the valid
bits, so the patch found none to read and grew from 267 to 296 gates. The
base now keeps each pair's bank match as a net (``same_bank``), and the patch
reads it (1795f8b): 256 gates and 17 flops, 273 cells added, none moved.
ECO 2 (449 added, 19 moved): the timing-driven placement of its 29 gates kept
some 300 buffers of its own repair on base nets, and legalizing moved base
cells whose only change was another threshold voltage. The placement now
keeps none of its repair and such cells stay locked (76de727): 85 added,
none moved.

Results
~~~~~~~

Sign-off's power check on the layouts of commit 1da40ff (the lane's from its
whole run with ``--record``, layout of c474422, which no later commit
changes), against release 1.0's run. The top's figures include the four
lanes at the lane's own figure.

===========  ===========  ===========  ==========  ===================
Level        Release 1.0  Release 1.1  Goal        Own cells (1.0, 1.1)
===========  ===========  ===========  ==========  ===================
lane              27.342       25.215  26.0        15.342, 13.215
base top         132.925      123.132  126.0       17.559, 16.273
ECO 1            133.008      123.20   126.0       17.642, 16.34
ECO 2            133.018      123.14   126.0       17.652, 16.28
===========  ===========  ===========  ==========  ===================

The base top by class, release 1.0 and 1.1: combinational 11.133 and
11.880, registers 4.494 and 2.767, clock tree 1.933 and 1.626. The
registers fell by 1.7 mW with the gates; the combinational power rose by
0.7 mW, most of it in the top's logic towards the lanes (``u_lane3`` 1.25
to 1.66 mW, ``ctl_wb_valid`` among it), in the outputs' cones and in the
hold buffers of the 20 ps margin. By unit the largest are still the port
buffers (4.13 mW), which nothing here can move, and the load return
(1.56 mW), which the interface fixes.

The lane by unit (fan-out rule), release 1.0 and 1.1: ``u_wb_pipe`` 3.60 and
2.86, ``u_crossbar`` 3.77 and 3.71, clock tree 1.80 and 1.55, the four banks
2.63 and 2.01, the four write buffers 2.29 and 1.79.

Timing of the same layouts (sign-off's slack check, partial runs): setup at
SS +10.0 ps (base), +9.5 ps (ECO 1), +9.6 ps (ECO 2), the worst path in
each being the reset's bound from its pin to the synchronizer; hold at FF
+13.2, +12.8 and +12.8 ps. The lane's whole run: setup +74.8 ps, hold +9.9
ps. Flat timing of the base: setup +27.1 ps at SS, hold +7.5 ps at FF
(functional mode).

Other activity points
~~~~~~~~~~~~~~~~~~~~~

The power bench's idle and half-rate runs (``make bench-power``), read by
the flow's own report on each release's final lane layout with its own
SPEF (``make power-lane STAGE=final``, 1.2% above sign-off on release 1.0's
workload). For information only; no limit applies.

==========  ===========  ===========
Lane        Release 1.0  Release 1.1
==========  ===========  ===========
idle             15.163       13.189
half rate        23.943       20.371
workload         27.676       25.486
==========  ===========  ===========

The same for the base top, with each lane at its own report's figure for
the same run and release:

==========  ===========  ===========
Top         Release 1.0  Release 1.1
==========  ===========  ===========
idle             72.511       62.328
half rate       117.516      101.321
workload        134.509      124.429
==========  ===========  ===========

Release 1.0's figures come from its layouts (``POWER_FROM`` the release
run's build folder) and its RTL with the power bench beside it
(``BENCH_ROOT`` a checkout of 603e4c3 with ``tb/power.f`` and
``tb/prf_power_tb.sv`` added, whose ports are unchanged). At idle the
clock gates leave the top's own cells 3.57 mW against 5.86 mW.
