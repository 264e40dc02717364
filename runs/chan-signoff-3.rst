Partition sign-off on the second review's RTL
=============================================

Run chan-run3: the sign-off command on the partition built at commit c110d89, with the RTL of the second
review (capture reset as a request applied in a drained window, code loads only in granted and drained
windows, DFI commands dropped only when the window is granted in their own cycle) and the dfi input budget
of 525 ps. The bench is that of commit 2609b33, which changed no design file. The run wrote its figures to
``runs/signoff.csv`` (``--record``).

::

    SIGNOFF PASS drumfish_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A trial of the layout and timing checks on the same layout failed only in crossings, whose entry still named
the CTRL register bits as the source of the lanes' capture resets:

::

    fail unlisted/func: 4 crossings with no [[crossing]] entry: u_dfi_ctrl.cap_active[0] (phy_clk) to
    u_rclk0_rst.stage2 (rclk0), u_dfi_ctrl.cap_active[1] (phy_clk) to u_rclk1_rst.stage2 (rclk1)

The entry now names the applied reset, ``u_dfi_ctrl.cap_active``.

==================================== ============== ==============
figure                               chan-run2      chan-run3
==================================== ============== ==============
cells after synthesis                21,761         21,970
placed cells                         26,001         25,888
setup WNS, SS (ps)                   +47.3          +38.6
hold WNS, FF (ps)                    +2.7           +5.3
phy_clk skew (ps)                    30.6           36.8
phy_clk latency, SS (ps)             198            220
static IR drop                       0.32%          0.28%
power on the workload (mW)           32.2           32.1
DRC violations                       0              0
mutants, all / control               26/30, 20/20   26/30, 20/20
coverage, lines / branches           99.5 / 99.5%   99.2 / 99.2%
==================================== ============== ==============

The project's checks on this run: the stage margins pass (placement 76.1, tree 32.8, global route 37.0 ps of
WNS against 38.6 signed off, each within its window), and the RC correlation fails at -35.0 ps against its
20 ps target (3 of the 200 worst endpoints over it, mean -7.7 ps), better than -45.8 ps on chan-run2 but still
open. The four mutant survivors change no port or register, as recorded with the bench.
