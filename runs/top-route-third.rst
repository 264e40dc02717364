Top third route: the second review's RTL and the dfi input budget
=================================================================

Run top-route-3: both levels rebuilt from synthesis to GDS at commit c110d89, with the RTL changes of the
second review (capture reset as a request, code loads in drained windows, one acknowledge wire per
partition, the APB side's view of short phy resets). The partition was routed first and its views written
one corner a session from its routed database, then the top was built against them.

The first build of the new RTL, with the partition's dfi budgets still at 420 ps, missed setup at the top:

::

    group            setup (ps)
    phy_clk               -52.3  (u_chan4/dfi_rddata_en)

The top's path from ``ch4_dfi_rddata_en`` to the partition pin carried 143 ps at SS, almost all of it
three hold cells, against the 45 ps that the partition's budget allowed for it. The top needs that delay
because the controller's launch is taken at the mean clock arrival and timed early, while the partition
captures late behind some 530 ps of insertion, and the top's analysis gives no common-path credit across
the partition's edge. The partition's new drain and capture-reset logic had deepened its own paths from
``dfi_rddata_en``, so the old margin that had hidden this was gone. The partition's dfi input budget now
allows 150 ps for the top's path (525 ps), derived in the plan's port budgets, and the partition meets it.

The read data budgets at the top now count from the ``rclk`` port rather than the mean arrival. At the top
alone the mean arrival found no register and fell back to the port anyway; flat timing found the FIFO
entries and took the reference 195 ps later, which made the top's hold cells on the read data look like a
setup miss of 31 ps.

==================================== ============== ============== ==============
figure                               top-route-2    420 ps budget  top-route-3
==================================== ============== ============== ==============
partition cells after synthesis      21,761         21,951         21,974
partition setup WNS at route (ps)    +47.3          +44.7          +37.4
top setup WNS, phy_clk, SS (ps)      +6.6           -52.3          +7.2
top hold WNS, FF (ps)                +3.3           +3.9           +1.9
router DRC markers                   0              0              0
latest phy_clk insertion, SS (ps)    542.5          --             546.2
trunk skew between partitions (ps)   7.2            --             12.5
hub mean less partition mean (ps)    +1.1           --             +7.4
worst bc / cl at a partition pin     601 / 531      --             565 / 501 (budget 620 / 630)
==================================== ============== ============== ==============

The top's last figure (+7.2 ps) is at ``u_chan4/dfi_phymstr_ack``. A DFI command is now dropped only when
the window is granted in its own cycle, which put the acknowledge on one more register's enable in the
CA path. The flow's own report lists the group of ``set_max_delay`` paths at -4643 ps on ``apb_pslverr``,
where OpenSTA finds the path from ``presetn`` excepted by its false path and every other path met; the
sign-off run of the top decides it.

Run top-route-4 (commit 799998f) rebuilt the top alone after the project's scan shift simulation of the top
failed on chain 33, whose 65 flops behind the 17 clock gates that synthesis inferred did not shift: their test
enable came tied low from synthesis. The top's scan swap now joins it to ``scan_en``. Setup at SS is
+18.8 ps (``u_chan7/dfi_phymstr_ack``), hold at FF +5.8 ps, router DRC 0, and ``make check-scan-top`` passes
all 34 chains (200 bits each, 1,876 to 1,877 flops on the partition chains, 106 and 1,371 on the top's own).
