Top bench timers run at any clock ratio (timers-1)
==================================================

The top bench's ``timers`` run checks its own scenario in three places, each with a ``bench:`` line. Two
cases build that scenario from fixed ``phy_clk`` counts around APB writes, and APB runs on ``pclk``, which
stays near 100 MHz at both grades. A window 0 write takes six ``pclk`` periods, 64 ``phy_clk`` cycles at
0.9375 ns and 72 at 0.8333 ns. In "drift requests wait behind the sequencer" the sequencer command
(``OSC_TIME`` 600) had to outlast every first drift interval (416 to 542 cycles) after the enabling write,
and end early enough that the disabling write came before channel 0's second interval. In "retrain
enables cleared" the clearing write came at a fixed 540 cycles after the command write. Every write the
grade makes longer moves these points against each other, so the first check held by 3 cycles at
0.9375 ns and missed by 11 at 0.8333 ns, and the second held by 1 and missed by 9. No check of the design
failed (records grade-9600-1 and signoff-clean-3).

The fix changes the stimulus only. The drift case first times one window 0 write in ``phy_clk`` cycles
and plans from it. It sets its intervals and ``OSC_TIME`` so that each of its check's two sides has 40
cycles to spare, taking the sequencer step to end 80 cycles beyond ``OSC_TIME`` after its command write
begins, and it measures that figure for the next case (80 at 0.9375 ns, 83 at 0.8333 ns). The retrain
case keeps its intervals, which its checks name (420, 460 and 380 cycles), so it has 324 cycles less three
writes for its three margins and for the cycles watched after the sequencer end, 108 cycles at 0.8333 ns.
It therefore starts each of its writes a whole number of ``pclk`` periods after the last, from the ratio of
the two clock periods, because a write started between ``pclk`` edges takes up to one period more. The
plan puts the clearing write 24 cycles or more after the longest retrain interval, the sequencer end 24
cycles after that write, and the end of the disabling write 24 cycles or more before the second drift
interval. A ``pclk`` edge that meets a ``phy_clk`` edge can take one cycle off (23 at 0.8333 ns). Each case
prints the margin that each of its checks reached.

=============================================== ============= ============= ============= =============
scenario check, margin in ``phy_clk`` cycles    before,       before,       after,        after,
(the smaller side, then both sides)             0.9375 ns     0.8333 ns     0.9375 ns     0.8333 ns
=============================================== ============= ============= ============= =============
drift requests wait behind the sequencer        3 (3, 13)     -11 (-11, 8)  34 (41, 34)   36 (43, 36)
retrain enables cleared                         1 (8, 1)      -9 (0, -9)    25 (33, 25)   23 (23, 26)
timers off before the second drift interval     21            21            32            33
=============================================== ============= ============= ============= =============

The figures are those of seed 1, the run that the sign-off command makes, on the release's bench and on
the ECO's patched copy alike. The "before" columns come from a copy of the bench at commit 7c802d5 with
three display lines added before the checks, not committed. Seeds 2 to 9, which move the ``pclk`` phase
and period, gave at least 33, 23 and 31 cycles at both periods (own runs in the simulator, not committed).

The run at 0.8333 ns before the change, from that copy::

    MARGIN drift wait: sequencer -11, off 8
    ERROR 7547.489 ns [timers] bench: the drift intervals do not end once while the sequencer is busy and not again before the timers are off
    MARGIN retrain clear: after 0, before -9
    ERROR 9168.162 ns [timers] bench: the retrain enables were not cleared after both intervals ended and before the sequencer ended
    BENCH FAIL 2 errors

and the same run after it, in the sign-off command's bench check (so-top9600-func2)::

    scenario margin 36 cycles: drift requests wait behind the sequencer (sequencer end 43, timers off 36)
    scenario margin 23 cycles: retrain enables cleared (after the intervals 23, before the sequencer end 26)
    scenario margin 33 cycles: timers off before the second drift interval
    BENCH PASS

Scenario checks seen to fail
----------------------------

``+write_delay=N`` puts N cycles that the plan does not count before each timed write of both cases, as a
bus slower than measured would. ``make check-timers-fails`` runs the release's bench at 0.9375 ns with N at
60 and passes only when the run does not pass and prints all three ``bench:`` lines, and
``make check-timers-fails-9600`` does the same on the grade's sources at 0.8333 ns. Both passed. The
grade's run::

    ERROR 7707.521 ns [timers] bench: the drift intervals do not end once while the sequencer is busy and not again before the timers are off
    ERROR 9508.434 ns [timers] bench: the retrain enables were not cleared after both intervals ended and before the sequencer ended
    ERROR 9677.319 ns [timers] bench: the timers were switched off too late to see a dropped drift request
    BENCH FAIL 14 errors
    scenario margin -24 cycles: drift requests wait behind the sequencer (sequencer end -17, timers off -24)
    scenario margin -94 cycles: retrain enables cleared (after the intervals 23, before the sequencer end -94)
    scenario margin -99 cycles: timers off before the second drift interval

With N at 0 the target fails as it must ("expected a failure, the run passed").

The retrain case now watches fewer cycles between the sequencer end and the start of the disabling write
than before (26 at 0.8333 ns and 42 at 0.9375 ns, against 96 and 98). Two faults of the timer were put into
copies of the RTL to see that the case still catches them (own runs, not committed): a retrain request kept
after its enable is cleared, and a drift request kept behind a waiting retrain. At both periods each gave
a step on all eight channels after the sequencer, the last 50 cycles after its end, and failed the run, as
on the bench before the change.

Sign-off runs
-------------

All runs are on commit 7c802d5 with this change, each with its own ``--out`` folder in the build folder.
The grade's layout was built there for gate-level simulation (``make final-chan-9600``, ``views-chan-9600``
and ``final-top-9600``, with ``CHAN_ROUTE_CORES=4``).

=================== ================================================ ===================================
run                 configuration and checks                         verdict
=================== ================================================ ===================================
so-top9600-func     ``drumfish_top_9600``, function checks, with     SIGNOFF FAIL, only because nothing
                    the grade's timers rows still pending            failed under those rows
so-top9600-func2    the same, the rows removed                       SIGNOFF PARTIAL, 4 passed
so-top9600-gatesim  ``drumfish_top_9600``, ``gatesim``               SIGNOFF PARTIAL, 1 passed
so-top-func         ``drumfish_top``, function checks                SIGNOFF PARTIAL, 4 passed
so-topeco-func      ``drumfish_top_eco``, function checks            SIGNOFF PARTIAL, 4 passed
=================== ================================================ ===================================

The function checks are ``--only lock,design,bench,coverage,mutants``, and ``lock`` read N/A in each run.
so-top9600-func failed ``bench``, ``coverage`` and ``mutants`` on lines such as::

    fail pending/run/test=timers,seed=1,period_ns=0.8333: nothing fails under the pending row drumfish_top_9600:bench:run/test=timers,seed=1,period_ns=0.8333: remove the row

so-top9600-func2 and so-top9600-gatesim::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        32 of 32 items passed, 305 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  mutants      3 of 3 items passed, 460 s
    SIGNOFF PARTIAL drumfish_top_9600 (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...
    PASS  gatesim      24 of 24 items passed, 291 s
    SIGNOFF PARTIAL drumfish_top_9600 (not signed off): 1 passed; not run: lock, design, bench, ...

Each of the eight gate-level timers runs (synthesized and final netlist, three random starts and all ones)
printed the same margins as the RTL, 36, 23 and 33 cycles. The 8533 configurations passed ``design``,
``bench``, ``coverage`` and ``mutants``, and their timers runs printed 34, 25 and 32 cycles. Coverage by the
design's own bench reached 95.3% of lines and 90.5% of branches (``drumfish_top``) and 95.8% and 91.2%
(``drumfish_top_eco``).

The grade's top RTL is release 1.2's, and its mutant draw gave the numbers and survivors of the 8533
runs. It caught 29 of 30 in the whole draw and 18 of 20 in control logic with both benches (27 and 17 by the
top's own bench, 90.0% and 85.0%). The survivors are 27, 97 and 104, which the top's configuration lists
with their reasons, and the late-acknowledge bench catches 0, 22 and 95. Coverage by the design's own bench
reached 95.8% of lines and 91.0% of branches.

The four rows of ``signoff/pending`` for the grade's timers run (``drumfish_top_9600:bench``, ``gatesim``,
``mutants`` and ``coverage``) are removed.

Changes to the bench
--------------------

* ``timed_wr``: the five timed ``TIMER_CTRL`` writes of the two cases go through it, so that
  ``+write_delay`` can make the scenario fail. It adds nothing when the plusarg is not given.
* The ``SEQ_MASK`` write moves to the start of the drift case, where it is timed. Its value is the one
  that ``seq_run`` left, so the sequencer is unchanged.
* The drift case's intervals and ``OSC_TIME`` follow the measured write, and the case measures the
  sequencer's cycles beyond ``OSC_TIME``.
* The retrain case programs its own ``OSC_TIME`` after the waiting drift steps have ended, because a
  partition drops an ``OSC_TIME`` write while a step runs. Its writes start on ``pclk`` edges counted from
  the measured figures.
* Each case prints its margins before its check. No check, assertion or fail was removed or changed.

::

    diff --git a/tb/top/drumfish_top_tb.sv b/tb/top/drumfish_top_tb.sv
    index b059545..0fb9cb1 100644
    --- a/tb/top/drumfish_top_tb.sv
    +++ b/tb/top/drumfish_top_tb.sv
    @@ -1002,6 +1002,14 @@ module drumfish_top_tb;
           model.after_step(c, 5, 1'b0);
       endtask
     
    +  // a timed write of the timers scenario
    +  // +write_delay=N puts N phy_clk cycles that the scenario's plan does not count before each, so that the
    +  // scenario cannot hold and its own checks are seen to fail.
    +  task automatic timed_wr(int word, logic [31:0] data, int delay);
    +    wait_phy(delay);
    +    wr(0, word, data);
    +  endtask
    +
       task automatic test_timers();
         int drift_grid [8] = '{447, 411, 496, 537, 604, 479, 381, 342};
         int retrain_grid [8] = '{1556, 1195, 1298, 1540, 1481, 1083, 1055, 1239};
    @@ -1017,7 +1025,19 @@ module drumfish_top_tb;
         int other;
         logic [31:0] value;
         bit watching;
    -
    +    longint access_from;
    +    int access;
    +    int spare;
    +    int seq_extra;
    +    int osc_time;
    +    int first;
    +    int delay;
    +    int margin [2];
    +    real pclk_cycles;
    +    int pclk_waits;
    +
    +    if (!$value$plusargs("write_delay=%d", delay))
    +      delay = 0;
         clear_errors();
         broadcast('h00D, 32'd32);
         broadcast('h00E, 32'h0000_10FF);
    @@ -1083,22 +1103,39 @@ module drumfish_top_tb;
         model.irq_settle(4'hF);
     
         // drift requests that come while the sequencer is busy wait for its end, then go in channel order
    -    broadcast('h00D, 32'd600);
    +    // pclk keeps no fixed ratio to phy_clk, so the scenario counts each APB write as the phy_clk cycles that
    +    // this one took. A sequencer step is taken to end 80 cycles beyond OSC_TIME after its command write
    +    // begins, and this case measures that for the next one.
    +    access_from = phy_cycle;
    +    wr(0, 'h001, 32'hFF);
    +    access = int'(phy_cycle - access_from);
    +    spare = 40;
    +    seq_extra = 80;
    +
    +    // channel 7's interval ends 8 + spare cycles before the sequencer, and channel 0's second one 8 + spare
    +    // cycles after the disabling write, which starts 130 cycles after the sequencer end
    +    first = 2 * access + 2 * spare + 2 * 8 + 126 + 130;
    +    osc_time = 2 * access + first + 126 + 8 + spare - seq_extra;
    +    broadcast('h00D, osc_time);
         for (int c = 0; c < 8; c++) begin
    -      interval[c] = 416 + 18 * c;
    +      interval[c] = first + 18 * c;
           wr(0, 'h010 + c, interval[c]);
         end
    -    wr(0, 'h001, 32'hFF);
         seq_begun = phy_cycle;
         wr(0, 'h003, 32'h5);
         written = phy_cycle;
    -    wr(0, 'h005, 32'h0000_00FF);
    +    timed_wr('h005, 32'h0000_00FF, delay);
         settled = phy_cycle;
         wait_steps_end(seq_begun, "the sequencer command", seq_end);
    +    seq_extra = int'(seq_end - seq_begun) - osc_time;
         wait_phy(130);
         stop_from = phy_cycle;
    -    wr(0, 'h005, 32'h0);
    +    timed_wr('h005, 32'h0, delay);
         stop_upto = phy_cycle;
    +    margin[0] = int'(seq_end - (settled + interval[7] + 8));
    +    margin[1] = int'(written + 2 * interval[0] - (stop_upto + 8));
    +    $display("scenario margin %0d cycles: drift requests wait behind the sequencer (sequencer end %0d, timers off %0d)",
    +             margin[0] < margin[1] ? margin[0] : margin[1], margin[0], margin[1]);
         if (seq_end < settled + interval[7] + 8 || stop_upto + 8 > written + 2 * interval[0])
           fail("bench: the drift intervals do not end once while the sequencer is busy and not again before the timers are off");
         for (int c = 0; c < 8; c++) begin
    @@ -1133,21 +1170,40 @@ module drumfish_top_tb;
           wr(0, 'h018 + c, c % 2 == 0 ? 460 : 380);
         end
         wait_steps_end(seq_end, "the waiting drift requests", seq_end);
    +
    +    // retrain enables cleared spare cycles after the longest retrain interval, the sequencer end spare cycles
    +    // after that write, and the timers off spare cycles before the second drift interval
    +    // The checks fix the intervals, which leaves 324 cycles less three APB writes for the three margins and
    +    // the cycles watched after the sequencer end. Each write therefore starts a whole number of pclk periods
    +    // after the last, because one started between pclk edges takes up to a period more.
    +    spare = 24;
    +    pclk_cycles = pclk_half / phy_half;
    +    pclk_waits = int'($ceil((460.0 + 8 + spare) / pclk_cycles));
    +    osc_time = 3 * access + int'($ceil(pclk_waits * pclk_cycles)) + 8 + spare - seq_extra;
    +    broadcast('h00D, osc_time);
         seq_begun = phy_cycle;
         wr(0, 'h003, 32'h5);
         written = phy_cycle;
    -    wr(0, 'h005, 32'h0000_FFFF);
    +    timed_wr('h005, 32'h0000_FFFF, delay);
         settled = phy_cycle;
    -    wait_until_cycle(written + 540);
    +    wait_pclk(pclk_waits);
         stop_from = phy_cycle;
    -    wr(0, 'h005, 32'h0000_00FF);
    +    timed_wr('h005, 32'h0000_00FF, delay);
         stop_upto = phy_cycle;
         wait_steps_end(seq_begun, "the sequencer command", seq_end);
    +    margin[0] = int'(stop_from - (settled + 460 + 8));
    +    margin[1] = int'(seq_end - (stop_upto + 8));
    +    $display("scenario margin %0d cycles: retrain enables cleared (after the intervals %0d, before the sequencer end %0d)",
    +             margin[0] < margin[1] ? margin[0] : margin[1], margin[0], margin[1]);
         if (stop_from < settled + 460 + 8 || stop_upto + 8 > seq_end)
           fail("bench: the retrain enables were not cleared after both intervals ended and before the sequencer ended");
    -    wait_phy(100);
    -    wr(0, 'h005, 32'h0);
    +    @(posedge pclk);
    +    pclk_waits = int'($floor((written + 2 * 420 - 40 - spare - access - phy_cycle) / pclk_cycles));
    +    wait_pclk(pclk_waits);
    +    timed_wr('h005, 32'h0, delay);
         stop_upto = phy_cycle;
    +    $display("scenario margin %0d cycles: timers off before the second drift interval",
    +             int'(written + 2 * 420 - 40 - stop_upto));
         wait_phy(60);
         for (int c = 0; c < 8; c++) begin
           begins_between(c, seq_end, phy_cycle, found);

The ECO patch still applies at fuzz 0 (``patch -p1 -F0 --dry-run``), its two later hunks in the bench
56 lines further on ("Hunk #3 succeeded at 1803 (offset 56 lines)"), and ``make eco-src`` and
``make eco-src-9600`` built the patched copies. No design description gained a bench run.

Not run
-------

The ``lock`` check read N/A in every run, because this checkout has no lock folder beside it to compare
with. The four locked limits files are not touched by this change. The grade's ``gatesim`` ran on the layout built
here with four routing threads, not on the clean run's. Gate-level simulation, the layout checks and the
whole sign-off of the 8533 configurations were not run, nor ``.ci/run``. The late-acknowledge bench and the
partition's bench do not use the changed code and were not run again. ``.ci/run`` does not run
``make check-timers-fails``. The README's grade section and the design review still describe the timers run
as failing, and ``runs/README.rst`` has no entry for this record.
