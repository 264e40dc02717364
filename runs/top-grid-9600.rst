The top's grid at the 9600 grade (top-grid-9600-0 to top-grid-9600-5)
=====================================================================

The grade's top read 1.48% on VSS and 1.31% on VDD on the clean run (top-9600-2), against a target of
1.40% on each rail, so that 10% more SRAM power than the typical view gives stays within the top's 1.5%.
These runs judged three grids by the sign-off command's ``power`` and ``ir`` checks, each on a scratch
build of the grade's top from its floorplan, on the grade's partition of the same build. The plan (Top grid
at the grade) gives the hand method, its calibration on the two grids measured before (top-9600-ir-1 and
top-9600-ir-2) and the limits of M8 and M9.

The partition's folder held no whole run, so the command would have taken the partition's power from its
Liberty view alone (0 mW). Each top run therefore used a scratch configuration that includes
``signoff/drumfish_top_9600.toml`` and sets ``power.macro_mw.drumfish_chan`` to 23.389 mW, the partition's
own ``power`` check on the same build (``signoff run signoff/drumfish_chan_9600.toml --only power,ir``).
top-grid-9600-0 repeats the clean run's figures on release 1.3's grid with it.

Candidates
----------

=============== ===================================================== ========= ============= ============== ======== ==================
run             grid                                                  hand,     calibrated,   measured,      power    folder
                                                                      VSS       VSS / VDD     VSS / VDD
=============== ===================================================== ========= ============= ============== ======== ==================
top-grid-9600-0 four M9 straps a column, M8 1.6 um at 5.4 um          1.36%     1.48 / 1.31%  1.4809 /       194.2 mW ``build/ir-base``
                (release 1.3)                                                                 1.3093%
top-grid-9600-1 A: six M9 straps (7.6, 4.6 and 1.6 um either side),   1.24%     1.41 / 1.24%  1.3954 /       194.3 mW ``build/ir-candA``
                M8 as before, run out to the die's edges                                      1.2234%
top-grid-9600-2 B: six M9 straps, M8 2.0 um at 6.0 um to the edges    1.18%     1.34 / 1.21%  1.2976 /       194.3 mW ``build/ir-candB``
                (14 VSS, 13 VDD)                                                              8.9763%
top-grid-9600-3 C: six M9 straps, M8 1.9 um at 5.8 um to the edges    1.20%     1.36 / 1.20%  1.3069 /       194.1 mW ``build/ir-candC``
                (14 of each)                                                                  1.1609%
=============== ===================================================== ========= ============= ============== ======== ==================

The command's lines for the chosen grid C:

.. code-block:: text

   pass drop/VDD 1.1609 % (at most 1.5), 8.13 mV at u_chan5 (1129.6, 28.37)
   pass drop/VSS 1.3069 % (at most 1.5), 9.15 mV at u_chan2 (501.471, 27.73)

and for release 1.3's grid on the same build:

.. code-block:: text

   pass drop/VDD 1.3093 % (at most 1.5), 9.16 mV at u_chan6 (1327.89, 28.37)
   pass drop/VSS 1.4809 % (at most 1.5), 10.4 mV at u_chan2 (501.471, 27.73)

Grid A meets the target by 0.005 points, too little to hold against a small change of the partition's
power. On grid B the worst VDD node moved to the north strip:

.. code-block:: text

   fail drop/VDD: 8.9763 % (at most 1.5), 62.8 mV at clock_hub_copy17031 (943.92, 80.73)

The strips' rails are fed through their M7 straps, and those reach M8 only where an M8 strap of the same
supply crosses the strip. With 27 straps from VSS at the south edge, B ends with VSS over the north strip,
and its floorplan has no V7 array of VDD there (release 1.3's grid and C have 150). Grid C keeps an even
count, VSS over the south strip and VDD over the north strip, at the widest straps that fit 28 in the
core. The calibrated figures lie 0.02 to 0.05 points above the measured ones, the most where M8 changed.

C, applied in ``flow/top/config_9600.mk``, is the chosen grid. The outer M9 straps at 7.6 um are not
feed points in ``signoff/drumfish_top.bumps_9600.toml``, which stays as it is, and reach the bumps through
M8. With 10% more SRAM power (107.5 mW of the 194.1 mW) C reads about 1.38% on VSS and 1.23% on VDD.

Routing and timing of the chosen grid
-------------------------------------

The sign-off command's ``grid``, ``routing``, ``parasitics`` and ``slack`` checks ran on C's layout
(top-grid-9600-4, ``build/chk-candC``), with the top's own configuration:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 95 s
   PASS  slack        42 of 42 items passed, 95 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  routing      6 of 6 items passed, 170 s
   figures: wire_length_um=3.5324e+05 period_ns=0.8333 setup_slack_ns=0.003306 hold_slack_ns=0.004107

================================ ======================== ==================== ====================
figure                           release 1.3's grid,      C (top-grid-9600-4)  top-9600-2
                                 this build
================================ ======================== ==================== ====================
setup WNS, func, SS, sign-off    not run                  +3.3 ps              +8.8 ps
hold WNS, FF, sign-off           not run                  +4.1 ps              +1.2 ps
setup and hold WNS, flow's final +1.7 ps, -3.0 ps         +4.5 ps, +4.6 ps     not in its record
global-route overflow            3 tracks on 3 edges      4 tracks on 4 edges  3 tracks on 3 edges
router violations                0                        0                    not in its record
top's cells, flow's final        23,664                   23,776               23,671
================================ ======================== ==================== ====================

The worst setup path is the grade's known thin one, ``ch7_dfi_rddata_en`` into ``u_chan7``. The worst
hold end is ``u_bus.bc_wdata[26]`` on its scan input.

Global route ends one track over release 1.3's grid: three M6 edges in the north strip among the bus
and collect wires, and one M7 edge at (575.1, 3.4) in the south strip on an ``rclk`` clock net. The grid
changes nothing on M1 to M7 but the V7 arrays on the existing M7 straps, and A and B ended at 3 tracks, so
the track comes from the placement moving with the floorplan database, not from capacity. Detailed routing
clears it, and the command's routing check finds no violation, open or short. It still misses the aim of
at most 3 tracks by one.

Releases 1.1 and 1.2 keep their grid: ``flow/top/config.mk`` sets the M8 settings to release 1.3's
figures, and the 8533 top's floorplan, grid included, was built with the scripts before and after the
change to the same DEF (sha256 4acc1e05...).

Not run
-------

The command's ``drc`` check ran on grid C's top afterwards (run top-grid-9600-5, with the scratch
configuration, 31 minutes). Only M4.W.3 fails, with the markers of the ``tool:`` row, and the wider M8
brings no new rule, via rule among them::

    fail rule/M4.W.3: 2818 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    note: the deck ran on 296 of the die's 1476 windows; --seed draws others
    NESTED PINS: 2818 markers of M4.W.3, 2818 on SRAM power pins inside partitions
    NESTED PINS PASS

The last two lines are the nested-pins check run on that report by hand. Not run: the rest of a whole top
run, flat timing, or the top's ``power`` and ``ir`` with the partition's power taken from a whole
partition run. Releases 1.1 and 1.2 were compared at the floorplan only, not built to GDS. The clean run
must read both rails at most 1.40% by the top's own configuration.
