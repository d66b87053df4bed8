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
