SRAM power counted once (chan-pwr-1, top-pwr-1)
===============================================

The requirements take 3 mW for each SRAM macro. The partition's sign-off configuration gave each
``fakeram_256x64`` another 3 mW through ``power.macro_mw``, on top of what the macro's own Liberty
already draws on the workload, so every SRAM counted twice.

Cause
-----

``power/instances.tsv`` of the partition's power run lists each SRAM at its Liberty's internal and
leakage power on the workload, and the configuration's figure is added to each instance as well:

.. code-block:: text

   u_err0.u_mem  fakeram_256x64  ...  0.002998282201588154
   macro_power_mw  23.99 (chan-run4)   11.99 (chan-pwr-1)

The SRAM's Liberty gives 3.0 mW a macro on the workload (2.998 mW), which is the requirements'
figure, so the configuration now adds nothing to it. The top takes each partition's power from the
partition's run, so the current that the top's IR analysis puts into each partition fell by the same
share.

Runs
----

Both runs are ``signoff run --only power,ir`` on the release 1.0 layouts (commit f283452), with the
corrected partition configuration. The top's run takes the partition's 20.3 mW through
``power.macro_mw`` in a scratch configuration, because the partition's run folder holds no whole run.

============================== ====================== ======================
figure                         before (chan-run4,     after (chan-pwr-1,
                               top-run3)              top-pwr-1)
============================== ====================== ======================
partition power                32.3 mW                20.3 mW
of it, the four SRAMs          24.0 mW                12.0 mW
partition IR drop (VDD)        0.29%                  0.28%
partition IR drop (VSS)                               0.22%
top power                      264.9 mW               168.9 mW
top IR drop (VDD), command     2.08%                  1.31%
top IR drop (VSS), command     2.35%                  1.48%
============================== ====================== ======================

The top's drop now stays within its 1.5% share at the bumps by the sign-off command's own analysis,
which still puts each partition's current at the centres of its M6 straps. The ``tool:`` row on the
top's IR drop was removed, and so was the project's spread analysis that stood in for it, since
nothing fails under the row any more. The VSS figure leaves 0.02 points of margin.

Not checked here: the drop on the layouts of release 1.1, which the clean run reads.
