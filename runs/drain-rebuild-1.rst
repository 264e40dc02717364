Late enables of traffic sent before the grant, and the rebuilt layouts (drain-rebuild-1)
=========================================================================================

Two faults of release 1.5 are mended here: the drain lost reads and writes whose enables came more
than 16 cycles after their command, and release 1.2's top failed ``ir`` and ``electrical`` on the
layouts rebuilt from release 1.5's RTL, with the grade's stage margins outside their window. The
trials below ran on one development build, whose layouts the clean run at the commit named in the
README rebuilt.

1. Enables more than 16 cycles after the command
------------------------------------------------

Cause: ``command_hold`` in the partition's DFI controller counted 16 cycles from the last command
sent to the CA slice, and ``drained``, ``reset_window``, ``update_ready`` and ``window_owned`` all
followed it. A read whose ``dfi_rddata_en`` came 17 or more cycles after its command, as LPDDR5X's
read latency at 8533 Mb/s needs, then met lane 0 in capture reset, and a write lost its data in a
window the partition already owned. The 16-cycle bound stated in the integration notes excluded every
read of the memory that the requirements name.

Mend: the count is 64 cycles, the span within which training's own reads must return, so the enables
of any read or write that training could serve are taken. The capture reset, the update's load and a
training step's first command wait for it. Two flops more a partition.

Test: ``test_traffic_before_grant`` in run ``reset_lane`` sends writes before a training step's master
grant and before an update grant with enables 2 to 16, 17, 20, 24, 63 and 64 cycles after the
command, and reads before a capture reset's grant with enable and burst 17, 20, 24, 63 and 64 cycles
after it. The reference's drain model counts 64 cycles after a command and 16 after an enable.

Before (RTL of 6d531b1's parent, seed 1), 251 errors, among them::

    write in the cycle before the phy master grant, data enable 17 cycles later: txL_oe never 8'hFF for the write (lane 0 0, lane 1 0)
    write in the cycle before the phy update grant, data enable 17 cycles later: codes loaded in cycle 6559, the write's data enable is in cycle 6557
    read in the cycle before the grant of a capture reset, read enable 17 cycles later, read latency 17: the read did not return with dfi_rddata_valid
    read in the cycle before the grant of a capture reset, read enable 17 cycles later, read latency 17: 2 dfi_error pulses
    ERR after read in the cycle before the grant of a capture reset, read enable 17 cycles later, read latency 17: 0x05, expected 0x00

With the reference's old 16-cycle drain the same RTL fails only the new 17 to 64 cycle cases. After,
``BENCH PASS`` with the write of enable +64 drained in cycle 6514 (command 6434) and the read of
latency 64 returned in cycle 9983 before the capture reset in 9984. Every partition and top run of
release 1.1, of release 1.2's patch and of the grade passed on the mended RTL (76 runs, seed 1 or the
seed the configuration names). A copy of the RTL counting 63 cycles fails the +64 write.

2. Development build of the mended RTL
--------------------------------------

=================== ============================================ ==========================================
run                 change                                       result
=================== ============================================ ==========================================
chan-dev-9          release 1.1's partition, mended RTL          +37.4 ps setup, +5.3 ps hold; margins in window
grade-fit-6         the grade's partition and top                partition +2.9 ps, placement 6.5 ps optimistic;
                                                                 top +8.0 ps, global route 15.9 ps optimistic
top-dev-8           six-strap grid, BUFx4 at each scan input     VSS 0.974%, VDD 0.709%; scan_in[1] 0.228 ns
                                                                 (limit 0.290) but driven by HB1xp67
top-dev-9           the buffer kept from hold repair's resizing  BUFx4 at every scan input; +53.8 ps, +4.4 ps
eco-dev-5           ECO at the flow's density of 0.62            722 router violations left
eco-dev-6           ECO at a density of 0.50                     routes clean; 2,118 cells added (goal 2,100)
eco-dev-7           new flops as one run a chain                 2,006 cells added, 3,883 nets; 0 violations
top-eco-dev-6       release 1.2's top on top-dev-9               +21.5 ps, +3.6 ps; electrical passes
=================== ============================================ ==========================================

Release 1.2's top
~~~~~~~~~~~~~~~~~

The ECO's partition draws 20.62 mW, which took release 1.1's two-strap grid to 1.5001% on VSS. The
grade's grid C (six M9 straps a column, fourteen 1.9 um M8 straps a supply to the die's edges) was
built for 23.4 mW partitions, so release 1.1's top takes it too: 0.974% on VSS on top-dev-8.

Each partition's ``scan_in[1]`` was driven by a hold delay cell 60 um from the pin. The first trial put
a BUFx4 beside each scan input after the tree's hold repair, but the routed repair resized the one on
``scan_in[1]`` into HB1xp67 to keep hold, which left the pin's slew on a delay cell again::

    - scan_input_u_chan0_scan_in_121628 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 95634 78300 ) N ;

With the buffers marked so that no repair resizes them, hold repair puts its delay cells ahead of the
buffer (``hold16652`` drives ``scan_input_u_chan1_scan_in_121632``), and on release 1.2's top the worst
slew is no longer a scan input (``u_bus.east_rdata[13]`` 0.2153 ns against 0.32 ns).

Release 1.2's ECO
~~~~~~~~~~~~~~~~~

At the flow's density the ECO's new cells packed into the full register file, and detailed routing
gave up with 722 violations, most of them ends of line and shorts::

    49 at ( 91.11 37.36 ) - ( 92.12 38.88 ): more nets than tracks
    48 at ( 92.29 38.90 ) - ( 93.22 40.20 ): more nets than tracks

Spread at 0.50 it routed clean, but the ECO added 2,118 cells: 1,647 of the patch, 422 of repair and
the new gates' clock buffers. Of the repair, 338 were hold buffers on 331 scan inputs, because each new
flop was spliced ahead of the nearest old flop and met it across up to 33 ps of clock skew::

    u_regs.g_cmd_word[0].u_word.q[16]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  285.96  259.67  -26.29 (VIOLATED)

As one run a chain, ordered from the latest clock to the earliest, the new flops shift into flops
clocked no later than themselves. The hold repair then added 238 buffers, on old flops' scan inputs
of the modules the patch rewires, and the ECO 2,006 cells in all.

The grade's margins
~~~~~~~~~~~~~~~~~~~

The grade's partition signs off at +2.9 ps, 23.9 ps less than release 1.5's, with its worst path
from ``bc_addr[11]`` into the bus request register. Its placement read 44.4 ps, 41.5 ps optimistic,
and the top's global route read -4.1 ps against +8.0 ps signed off. Neither margin steers a repair,
so each is set to its centred fit (56 and 3 ps), which leaves the layouts as they are.

Not done here: the RC correlation of either grade, which stays open as before.

3. Flat hold on the lane chains' scan inputs
--------------------------------------------

The clean run's flat timing (flat-7) misses hold at FF by 0.07 ps on one path, from ``scan_in[9]`` into
the first flop of partition 2's lane 1 chain, and every partition's lane 1 chain input is within 0.7 ps::

    Startpoint: scan_in[9] (input port clocked by ch2_rclk1)
    Endpoint: u_chan2/g_lane[1].u_rd_fifo.g_entry[6].data[56]$_DFF_P_
       11.6   22.0   18.4   93.6 ^ scan_input_u_chan2_scan_in_121636/Y (BUFx4_ASAP7_75t_L)
        0.6    7.3   31.0  124.6 ^ u_chan2/hold3122/Y (BUFx4_ASAP7_75t_L)
                        -0.07   slack (VIOLATED)

The top repairs hold to no margin, and its view of the partition reads these paths a few tenths of a ps
better than flat timing. Before this release a delay cell drove the pin with a slow edge, which the
partition's input path took more slowly. A trial on the development build (top-dev-10) gave the lane
chains' scan input ports a second minimum arrival 5 ps earlier for the tree's hold repair alone,
before the scan input buffers go in::

    foreach channel {0 1 2 3 4 5 6 7} {
      foreach lane {0 1} {
        set_input_delay -clock ch${channel}_rclk${lane} -min -add_delay -$::env(TOP_SCAN_HOLD_MARGIN) \
          [get_ports "scan_in\[[expr {4 * $channel + $lane}]\]"]
      }
    }

With ``TOP_SCAN_HOLD_MARGIN = 5`` flat timing read +2.3 ps of hold at FF (fast func) and +57.3 ps of
setup at SS on that top with chan-run9's partition (flat-dev-1), and the top's own run +53.5 ps and
+4.6 ps. A first form, which put the buffers in before the repair, let hold repair place a delay cell
between each buffer and its pin again. The change needs new runs of all three tops and their sign-off,
which did not fit in this release, so it is not in the tree; flat timing stays open.
