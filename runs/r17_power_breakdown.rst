Run r17: where release 1.1's logic power goes
=============================================

Run r17 is ``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of commit 9ae67b3 (its record is
``r16_release_1_1.rst``, with the run table). Its final DEFs are the reference that every later build of
releases 1.0 and 1.1 must equal, and their hashes are in ``r17_final_defs.sha256``, which ``make signoff``
checks. Release 1.1's sign-off figures on the sustained workload (``test=workload``, 2,751.5 to 7,647.5 ns,
mode func, TT) are the baseline of release 1.2:

=========================================  =========
figure (run r17, pue_eco)                  mW
=========================================  =========
``power_mw``                               65.776
``macro_power_mw``                         38.590
logic, ``power_mw - macro_power_mw``       27.186
internal, switching, leakage               22.007, 12.953, 0.815
clock, sequential, combinational groups    3.694, 11.533, 11.959
=========================================  =========

Sign-off's macro figure holds the SRAM Liberty's own power (8.590 mW: 7.269 internal, 0.548 switching,
0.773 leakage) plus the specification's 5 mW for each of the six SRAMs. The 35.8 mW that was first taken as
logic counted the SRAM Liberty's 8.6 mW with it; the figure that release 1.2 is judged on is 27.186 mW. Every
figure here is an estimate, because the SRAM has a typical-only model.

The tables below were written by ``scripts/power_breakdown.py`` from r17's ``power/instances.tsv`` and
``activity/activity.tcl``, with the layout picture's unit map on r17's final DEF. The instance table adds up to
sign-off's figures exactly (logic 27.186 mW, sequential 11.533 mW, clock tree 3.694 mW).

By unit and by cell class
-------------------------

=============  =====  ===========  ============  ==========  ========  =======
unit           cells  internal mW  switching mW  leakage mW  total mW  logic %
=============  =====  ===========  ============  ==========  ========  =======
lanes          13667        3.979         3.331       0.016     7.326     26.9
pass-through    5149        2.801         4.167       0.001     6.968     25.6
clock tree       396        1.069         2.624       0.001     3.694     13.6
column scaler  12851        2.616         0.596       0.011     3.223     11.9
crossbar        6613        1.644         0.777       0.002     2.423      8.9
streams         3881        1.047         0.417       0.001     1.466      5.4
sequencer       2854        0.691         0.063       0.002     0.756      2.8
top level        499        0.262         0.371       0.000     0.633      2.3
pivot unit      5209        0.456         0.057       0.008     0.521      1.9
register port    916        0.172         0.002       0.000     0.175      0.6
=============  =====  ===========  ============  ==========  ========  =======

===========================  ======  ========  =======
class                         cells  total mW  logic %
===========================  ======  ========  =======
flops                          7314    11.533     42.4
clock buffers and gates         396     3.694     13.6
other buffers and inverters   20220     7.784     28.6
other combinational           24105     4.175     15.4
===========================  ======  ========  =======

Why the plan's 15 to 25 mW was low
----------------------------------

The plan estimated logic and clock at 15 to 25 mW without counting three things that the breakdown shows:

- Every flop draws about 1.1 uW on its clock alone. The 1,024 flops of ``u_colscale.set_value`` never toggle
  in the window and draw 1.141 mW, which is 1.11 uW each: the clock pin's switching (0.47 fF) and the
  flop's internal energy on each edge with D equal to Q. So 7,314 flops cost about 8 mW before any data
  moves, and all of them but the lanes' 1,316 are clocked on every edge.
- The pass-through's 1,056 flops take data that changes in half the cycles, and its 528 wires cross the
  die: 6.968 mW, a quarter of the logic, for a unit with no arithmetic. Its 4,093 buffers draw 4.420 mW,
  3.503 of it switching of the wires that they drive.
- Hold repair. Each ``pt_in`` bit reaches its stage-1 flop through four or five BUFx2 and BUFx4 (traced on
  bits 100, 300 and 511), which toggle with the data. With the SRAM inputs' hold buffers, buffers and
  inverters outside the clock tree are 20,220 cells and 7.784 mW.

Registers that hold
-------------------

The toggle rate is that of a flop's output per clock cycle; a quiet flop toggles at most once in 100 cycles.
The RTL enable column says whether synthesis typed the flops with an enable. These groups are quiet in most
cycles and draw 1.0 to 1.1 uW a flop doing so:

===========================  =====  =====  =============  ========  ==========
register (run r17)           flops  mW     toggles/cycle  quiet %   RTL enable
===========================  =====  =====  =============  ========  ==========
``u_colscale.set_value``      1024  1.141  0.003          100.0     yes
``u_stream_out.slot_data``     512  0.668  0.054          75.0      yes
``u_colscale.raw``             512  0.571  0.007          99.8      yes
``u_colscale.colk_data``       128  0.159  0.014          15.6      no
``u_seq.lines``                 60  0.072  0.000          100.0     yes
``u_regs.req_lines``            60  0.072  0.000          100.0     yes
``u_seq.tag``                   54  0.063  0.000          100.0     yes
``u_colscale.pivot.*``         320  0.387  0.006 to 0.03  0 to 100  no
===========================  =====  =====  =============  ========  ==========

Groups that load on every edge but whose data moves in few cycles have no RTL enable, so release 1.2 cannot
gate them (its netlist must stay provably equal to release 1.1's RTL). They are the candidates for a later RTL
revision. The saving is the idle share of their flop power, estimated from the schedule at four lanes:

=================================================  =====  ===============  ===================================
register (run r17)                                 flops  flop power, mW   saving if loaded only when needed
=================================================  =====  ===============  ===================================
``u_bank_xbar.bank_wdata`` (six bank input words)    768  1.058            about 0.7 mW (one bank in six writes)
``u_colscale.pivot.*`` pipeline stages               320  0.387            about 0.35 mW (one pivot a tone slot)
``u_colscale.operand``, ``part_*`` products          276  0.372            about 0.25 mW (16 of 68 cycles)
``u_stream_in.beat_data``                            128  0.237            about 0.1 mW (stream idle share)
``u_colscale.colk_data``                             128  0.159            about 0.13 mW (4 of 68 cycles)
=================================================  =====  ===============  ===================================

What each means can reach
-------------------------

- Clock gates inferred by synthesis. Of the quiet groups above, those with an enable and at least 16 bits
  sharing it are gated: 2,013 flops behind 35 gates. Their whole flop power in r17 is 2.55 mW, which bounds
  the saving from above; the gates and the trees behind them take some of it back. At the clock tree stage
  (placement estimate on the workload's own activity, ``make power-estimate``) run r18 drew 24.15 mW against
  release 1.0's 26.50 mW. ``u_seq.lines``, ``u_regs.req_lines`` and ``u_seq.tag`` keep their multiplexers,
  because their enables come through the register port's timing exceptions or are judged late.
- A clock tree built for power: wider leaf clusters (30 um against 20) took the tree from 3.45 to 3.20 mW
  in run r19, and its latency from 295-315 ps to 253-277 ps.
- Recovery. The layout tool's power recovery (``repair_timing -recover_power``) took its whole change back in
  runs r18 and r19 ("it saved no area, or it cost slack"), so it reaches nothing here. The kit's delay cells
  in hold repair halved the hold cells at the clock tree stage (5,364 to 2,729) for 0.13 mW there.

10% of 27.186 mW is 2.72 mW, more than the whole power of the flops that can be gated, so the aim of 10% is
out of reach by these means. 5% (1.36 mW) is within reach; the bound in release 1.2's configuration is set
from its run.
