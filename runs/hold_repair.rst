Hold repair
===========

Layout run 6 carried 5,283 hold buffers: 3 from placement, 3,051 from the repair
after the tree and 2,229 from the repair on the global routes. They were broken
down on its routed database by ``make hold-report`` (``flow/hold_buffers.tcl``
and ``flow/hold_summary.py``). Each buffer is given the class of the shortest
hold path through it, at SS and at FF with the flow's own constraints, and each
endpoint is judged at the corner where its slack without its hold buffers
(bare slack) is least.

Breakdown of run 6
------------------

Bare slack and added delay are medians over the endpoints, in ps.

========================  ========  =========  ======  ======  ==========  =====
Class, launched from      Buffers   Area um2   Ends    Corner  Bare slack  Added
========================  ========  =========  ======  ======  ==========  =====
scan links                2,296     184.7      1,935   FF      0.0 to 4.3  17
symbol buffer, memory     1,294     102.3      448     SS      +13.4       85
interpolator, memory      882       77.8       375     SS      +33.2       73
FFT delay, memory         569       46.2       234     SS      -0.9        72
ports                     241       20.3       119     SS      -23.0       60
others                    1         0.1        1       FF      +67.3       19
========================  ========  =========  ======  ======  ==========  =====

Causes
------

Scan links. Every link is a direct connection from QN to SI a few microns
long. At FF the flop's hold on SI, with the 10 ps hold uncertainty and the
repair's 5 ps margin, is about equal to its clock-to-QN, so a link needs one
buffer unless its capture flop is clocked at least 12 ps early. Stitching across
clock-gate branches is not the cause: 1,614 of the links join flops on different
gates or on a gate and the free tree, and their median skew (-12.0 ps, capture
earlier) favours hold as much as that of the 321 links within one branch
(-12.5 ps). No scan order or gate placement removes this need.

Memory outputs. The symbol buffer, the interpolator's history rows and the FFT
delay lines capture memory outputs directly. Each memory is clocked 57 to 68 ps
ahead of its drivers at FF (memory_clock), which is 133 to 172 ps ahead of the
mean flop at SS, while its typical-only view keeps a clock-to-output of 218 ps
at every corner. At SS these paths need a few ps at most: the routed run 6 gave
bare slacks of +13 ps and +33 ps on two of the three classes. The repair padded
them for more than that because it timed them on estimates. On the global
routes, with the platform's layer values, the flops' tree reached the capture
flops about 40 ps later at SS than extraction later found (419 ps against
381 ps at ``u_symbuf.held_a[103]``), so the lead looked 40 ps larger. The stock
repair on the global routes also pads ends that already meet the margin: it
found 912 misses there and added 2,229 buffers.

Ports. Inputs have 0 ps of minimum delay at the mean clock arrival. At SS the
capture flops of ``in_data`` are clocked after that mean and the port's buffer is
short, so about 60 ps is needed. This is what the port budget asks, and it
stays.

Fix
---

The tree's cause was taken out where it arises, in the estimates and in the
repair after the tree:

- From the clock tree on, the router estimates wires from the kit's extraction
  rules, the same that sign-off extracts with (tools/README.rst). The capture
  arrival above then read 378.5 ps on placement estimates, against 381.2 ps
  extracted and 398.6 ps with the platform's values.
- Timing is repaired once, after the tree. On the global routes only slew,
  capacitance and fanout are repaired, and hold only at ends that miss the
  margin (4 ends and 4 buffers in run 7).
- The kit's hold cells HB1xp67 to HB4xp67, which the platform bars with every
  fractional-drive cell, are allowed. The repair mostly took HB1xp67, which has
  the delay of a BUFx2 in 80% of its area, so this cut area rather than count
  (trial run 7a: 5,190 buffers and 334 um2).
- A violation that detailed routing leaves (one V5 cut spacing over the channel
  grid B in run 7c) is untied by routing again every net whose wiring spans it,
  89 nets there, with the rest in place (``flow/route_done.tcl``).

Result
------

============================================  ==========  ==========
Figure                                        Run 6       Run 7
============================================  ==========  ==========
hold buffers                                  5,283       2,446
their area                                    431 um2     151 um2
on scan links                                 2,296       1,504
on symbol buffer, interpolator and FFT delay  2,745       823
on ports                                      241         119
placed cells                                  85,837      82,809
cell area                                     14,116 um2  13,800 um2
hold slack, FF, sign-off                      +5.0 ps     +3.9 ps
setup slack, SS, sign-off                     +21.9 ps    +22.4 ps
power on the workload                         127.5 mW    127.0 mW
combinational power                           8.30 mW     7.85 mW
clock power                                   8.86 mW     8.88 mW
static IR drop                                1.75%       1.70%
============================================  ==========  ==========

The sign-off figures are from the full runs of layouts 6 and 7. Combinational
power, where the hold buffers count, fell from 8.30 to 7.85 mW. The least hold
slack at FF is 1.1 ps lower, because run 7 repairs hold to the flow's 5 ps
margin and pads no end beyond it; four ends lie under 5 ps.

Not checked: the scan links were not restitched by clock arrival after the
tree, which could save some of the 1,504 buffers left there; no trial tried it.
The bare slack is an estimate that takes a path's hold buffers out of its delay
and leaves its wires as routed.
