Five faults at the ports, and their tests (port-faults-1)
=========================================================

Five cases at the top's ports went against the interface specification in every configuration:
release 1.1, release 1.2 (ECO patch applied) and the 9600 grade. Each was mended at its cause in release
1.1's RTL, which release 1.2's patch and the grade build on. The patch touches none of the mended lines
and still applies with no fuzz. Each case got a test in the project's own bench. Every test was run on
the RTL of commit d1eaa7f and seen to fail, and then on the mended RTL and seen to pass, at 0.9375 and
0.8333 ns, in the simulator and in the sign-off command's bench check. No run was added: each case is a
phase of an existing run, because both benches already hold the most runs the sign-off command allows
once the ECO patch has added its own.

1. Training data after a time-out
---------------------------------

Cause: the read path took read data as training data only while the PHY master window was granted. After
a time-out ended the step, the window was released while a burst that the gate had let in was still in
the FIFO, and that burst came out with ``dfi_rddata_valid`` (both lanes) or ``ERR.lane_mismatch`` (one).

Mend: read data that reaches the DBI stage with no DFI read of the lane outstanding is training data,
whether or not the window is granted. The window is held for 16 cycles after a time-out, so that a burst
let in by the gate (offset at most 12) has left the read path before the controller may send its next
read.

Test: ``test_timeout_flush`` in run ``offset``. It runs four osc ref steps whose MR36 burst is late:

- both lanes inside the gate, reaching the read register after the time-out (``RD_OFFSET`` 0x99);
- lane 1 alone, likewise;
- both lanes after the gate has closed;
- lane 0 alone, after the gate has closed.

In each it checks no ``dfi_rddata_valid``, ``ERR`` exactly 0x10 with one ``dfi_error`` pulse, and
``dfi_phymstr_req`` at 1 for the 16 cycles after ``ERR.timeout`` sets. Traffic then runs at offsets 9 and
9, then after retraining.

Before, seed 1::

    ERROR cycle 2533 (offset): both bursts late, gate open: dfi_rddata_valid in 1 cycles, no dfi read was sent
    ERROR cycle 2817 (offset): ERR after lane 1 burst late, gate open: 0x14, expected 0x10
    ERROR cycle 3086 (offset): both bursts after the gate closed: dfi_rddata_valid in 1 cycles, no dfi read was sent
    ERROR cycle 3363 (offset): lane 0 burst after the gate closed: dfi_error pulsed 2 times, expected once for ERR.timeout

The read-eye time-out case of the same run expected ``ERR`` 0x14 from its late lane 1 burst. By the new
rule that burst is training data, so the case now expects 0x10.

2. A failed offset step
-----------------------

Cause: the offset step writes offsets 2 and 2 at its start. Neither the time-out path nor the
out-of-range branch cleared the trained flags. A retrained channel therefore came back with both lanes
marked trained at untrained offsets, and with a lane skew, every read gave ``ERR.lane_mismatch``.

Mend: a time-out in the offset part of a step, and an out-of-range result, clear both trained flags. The
window then stays requested until an offset step succeeds.

Test: ``test_offset_fail`` in run ``offset``, on a channel trained to 0x25 with lane 1 three cycles late.
The cases are an unanswered offset step, an offset beyond the depth (``UNREACH`` bit 31, ``ERR`` 0x20) and
a full step whose offset part goes unanswered. After each it checks ``RD_OFFSET`` 0x22, both trained bits
0, and ``dfi_phymstr_req`` at 1 for 100 cycles, then retrains and runs traffic.

Before::

    ERROR cycle 3883 (offset): an unanswered offset step: STATUS 0x0000032b, both lanes must be untrained
    ERROR cycle 3983 (offset): an unanswered offset step: dfi_phymstr_req 0 in 100 of 100 cycles with both lanes untrained
    ERROR cycle 4258 (offset): an offset beyond the depth on a trained channel: STATUS 0x0000032b, both lanes must be untrained
    ERROR cycle 4666 (offset): a full step with an unanswered offset part: STATUS 0x0000032b, both lanes must be untrained

3. Drift moves of zero, and alarms without a move
-------------------------------------------------

Cause: the shadow update counted an in-range result as written whatever the move, so a move of 0 codes
still led to a load of the active codes. The FSM also set ``drift_alarm`` and ``ERR.drift_limit`` from
"over threshold and limited" before the update knew whether any position of the lane moved.

Mend: a lane moves only with a move of at least one code, and the update reports which lanes wrote a
shadow. The alarm and the error bit are set after the update, for limited lanes that moved.

Tests: ``test_drift_zero_move`` and ``test_drift_all_unreachable`` in run ``drift``. The zero-move cases
are gain 0 at differences of +100 and -100, and gain 1/16 at -3 and -15. They check no ``dly_upd`` pulse,
unchanged shadows, active codes and ports, ``DRIFT_REFL`` taking the count, and no extra hold of the
window. The second test moves lane 0 by -127 from positions 0 to 80 and checks the ``UNREACH`` bits,
``ERR`` exactly 0x20, and ``STATUS.drift_alarm`` 0. The drift check that every drift case uses now predicts
the alarm and the load from the lanes that moved.

Before::

    ERROR cycle 15254 (drift): gain 0, differences of +100 and -100 counts: dly_upd pulsed 1 times in a drift step that moved no position
    ERROR cycle 15254 (drift): gain 0, ...: dfi_phymstr_req fell 7 cycles after cl_status.busy, 0 after a step with no lane over the threshold
    ERROR cycle 22634 (drift): a move limited to -127 codes from positions 0 to 80: STATUS.drift_alarm 1, no lane that moved was limited
    ERROR cycle 22638 (drift): ERR after a limited move with every position out of range: 0x60, expected 0x20

4. Traffic sent in the cycle before the grant
---------------------------------------------

Cause: the drain, and the capture reset's condition, saw only enables already received and reads already
outstanding. A write or read command sent in the cycle before the grant had its enable still to come.
Its write data was then ignored, or its read enable met a lane in capture reset.

Mend: the channel is drained only when no DFI command has reached the CA slice in the cycle and the 15
before, besides the enables. The capture reset waits for the same command condition. A command's enables
are therefore taken if they follow it by at most 16 cycles. This drain also gates the PHY update's load
and a training step's commands and loads.

Test: ``test_traffic_before_grant`` in run ``reset_lane``.

- A write command in cycle g-1 with the acknowledge from g, and data enables 2, 5, 8, 11 and 16 cycles
  later. Checks: ``txL_dq`` and ``txL_oe``, the DRAM's stored data, and a first training command at least
  17 cycles after the enable.
- The same before a PHY update grant. The load comes at the cycle that the drain model gives.
- A read command before the grant with the capture reset armed, enables 2, 3 and 4 cycles later, and once
  with a DRAM latency short enough that the command rule decides the cycle. Checks: the read returns with
  its data, ``ERR`` stays 0, and ``STATUS.cap_rst_active0`` is 1 from exactly m+1.

The bench's drain model counts commands sent, as the new rule says.

Before (one line of each kind; 213 errors in all)::

    ... data enable 2 cycles later: txL_oe never 8'hFF for the write (lane 0 0, lane 1 0)
    ... codes loaded in cycle 4222, before any cycle from the acknowledge in 4219 with the window granted and the channel drained
    ... read enable 2 cycles later, read latency 12: the read did not return with dfi_rddata_valid

5. A short presetn pulse replays the last access
------------------------------------------------

Cause: the ``phy_clk`` side's view of ``presetn`` came back two ``phy_clk`` edges after ``presetn`` rose,
while ``pclk_ready`` still read 1 there. The link was then up before the ``pclk`` side's reset had acted.
When the request toggle's change then crossed one cycle before ``pclk_ready``'s, it was taken as a new
request.

Mend: the ``phy_clk`` side holds its view down until it has seen ``pclk_ready`` low. ``pclk_ready`` rises
again only two ``pclk`` cycles after that side's release, by when the toggle's change has crossed.

Test: the last phase of the top bench's ``rst_apb`` runs, with the synchronizer window model. The model's
define is now set for the top bench as well, and the model is switched on for this phase alone. The phase
makes 16 pulses of 0.6 to 9 ns after a ``SEQ_CMD`` write to one channel. In each, the next ``pclk`` edge is
placed 5 to 30 ps before a ``phy_clk`` edge, so both changes fall in the 35 ps window and each crosses
late at random. A replay shows as a second window on that channel. A pulse replays with chance 1/4 on the
earlier RTL, so one seed misses all 16 with chance 0.75^16, about 1%. Both seeds of the configuration
found replays at both periods.

Before, seed 2::

    ERROR 5978.343 ns [rst_apb] presetn pulse 0 of 1.1 ns, pclk edge at 5919.227 ns 22 ps before a phy_clk edge: the SEQ_CMD write was served again, channel 7 took 2 windows and dfi_phymstr_req is 1
    presetn pulses: 16 after a SEQ_CMD write to channel 7, 32 bits changed in the window and 19 crossed one edge late, 6 replays

After, both seeds: ``presetn pulses: 16 ... 0 replays``, ``BENCH PASS``.

Flow trials before the clean run (port-trial-1)
-----------------------------------------------

The mended RTL was taken through every layout on one build folder before the clean run, to see the
margins. The figures are from the flow's own final report, and for the grade's top from the sign-off
command's slack check:

=========================== =============== =========== ==================================================
layout                      setup (SS)      hold (FF)   note
=========================== =============== =========== ==================================================
release 1.1 partition       +39.5 ps        --          21,889 cells synthesized (22,002 before)
release 1.1 top             +36.9 ps        +2.4 ps     global route ended with 1 track of overflow
release 1.2 partition (ECO) +38.9 ps        +6.0 ps     52 registers changed by the ECO
9600 partition              +21.8 ps        +5.3 ps
9600 top                    +17.3 ps        +1.4 ps     4 tracks of overflow; sign-off slack: +21.2, +3.95 ps
=========================== =============== =========== ==================================================

The partition's sign-off slack and electrical checks on the release 1.1 trial also passed. The clean run
of record ``signoff-clean-5.rst`` gives the figures that stand.
