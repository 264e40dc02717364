Interface
=========

This is the behaviour seen at the ports and registers of ``drumfish_chan`` (the channel partition) and ``drumfish_top`` (the shared top with eight partitions). It is written to be verified from. Cycle numbers count ``phy_clk`` rising edges unless a port is on another clock. A value "in cycle n" is the value that a register samples at the edge that ends cycle n.

Partition ports
---------------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ======= ==========================================================
port           dir   clock   description
============== ===== ======= ==========================================================
phy_clk        in            1066.7 MHz (0.9375 ns)
phy_rst_n      in            active low, asserted asynchronously, released through a reset synchronizer
rclk0, rclk1   in            read clock of lane 0 and lane 1 from the strobe slice, same rate as ``phy_clk``, unknown fixed phase
scan_en        in            1 shifts the scan chains
scan_mode      in            1 in the shift mode, 0 in the functional mode
scan_in[3:0]   in    (chain) one input a chain
scan_out[3:0]  out   (chain) one output a chain
============== ===== ======= ==========================================================

Chain 0 holds the ``rclk0`` flops, a lock-up latch, then ``phy_clk`` flops. Chain 1 does the same for ``rclk1``. Chains 2 and 3 hold ``phy_clk`` flops only. Until the chains are stitched, ``scan_out`` is 0.

DFI (north edge, phy_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~

The DFI runs at 1:1 to CK. One cycle carries eight beats (unit intervals) for each of the 16 DQ and 2 DMI pins of the channel. Bit ``16*b + 8*L + i`` of ``dfi_wrdata`` and ``dfi_rddata`` is beat ``b`` of DQ ``i`` of lane ``L``. Bit ``2*b + L`` of ``dfi_wrdata_mask`` and ``dfi_rddata_dbi`` is beat ``b`` of the DMI pin of lane ``L``.

========================= ===== =========================================================
port                      dir   description
========================= ===== =========================================================
dfi_address[13:0]         in    CA bits of one CK: [6:0] first half, [13:7] second half
dfi_cs[3:0]               in    chip selects: [1:0] rank 0 halves, [3:2] rank 1 halves
dfi_reset_n               in    DRAM reset, passed to ``ca_reset_n``
dfi_dram_clk_disable      in    1 stops CK (``ca_ck_en`` = 0)
dfi_wrdata_en             in    write data valid in this cycle
dfi_wrdata[127:0]         in    write data
dfi_wrdata_mask[15:0]     in    write mask, one bit a byte and beat (1 masks)
dfi_rddata_en             in    a read burst is due back from the DRAM
dfi_rddata[127:0]         out   read data, DBI decoded when enabled
dfi_rddata_dbi[15:0]      out   DMI bits as received with the data
dfi_rddata_valid          out   ``dfi_rddata`` holds one beat group
dfi_init_start            in    request of initialization
dfi_init_complete         out   the PHY is initialized and idle
dfi_ctrlupd_req           in    controller update request
dfi_ctrlupd_ack           out   controller update acknowledge
dfi_phyupd_req            out   PHY update request (delay-code update from the bus)
dfi_phyupd_type[1:0]      out   always 0
dfi_phyupd_ack            in    update window granted
dfi_phymstr_req           out   PHY master request (training, capture reset, lane not ready)
dfi_phymstr_cs_state[1:0] out   always 0
dfi_phymstr_type[1:0]     out   always 0
dfi_phymstr_ack           in    PHY master window granted
dfi_lp_ctrl_req           in    low-power request, command path
dfi_lp_data_req           in    low-power request, data path
dfi_lp_wakeup[3:0]        in    wake-up time, not used by the partition
dfi_lp_ack                out   low-power acknowledge
dfi_error                 out   one-cycle pulse when an error bit of ``ERR`` sets
========================= ===== =========================================================

Broadcast and collect bus (north edge, phy_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===================================================================
port           dir   description
============== ===== ===================================================================
bc_sel         in    this partition is addressed in this cycle
bc_write       in    1 write, 0 read
bc_addr[11:0]  in    register word address
bc_wdata[31:0] in    write data
cl_ack         out   one-cycle acknowledge
cl_rdata[31:0] out   read data in the cycle of ``cl_ack`` for a read, 0 at every other time
cl_status[7:0] out   partition status, registered, see ``STATUS``
============== ===== ===================================================================

A request is one cycle with ``bc_sel`` = 1. If the request is in cycle n, ``cl_ack`` is 1 in cycle n+3 and only then, and ``cl_rdata`` holds the read value in that cycle. The partition accepts a request in every cycle, so requests may follow each other back to back; the top never sends more than one in four cycles. A write takes effect in cycle n+2, so a read of the same register sent in cycle n+1 or later returns the written value. While ``phy_rst_n`` is asserted and in the first cycle after it is released, ``bc_sel`` is ignored and ``cl_ack``, ``cl_rdata`` and ``cl_status`` are 0. If ``phy_rst_n`` rises in cycle r, requests up to cycle r+1 are ignored and a request in cycle r+2 is answered in cycle r+5.

Byte and CA slices (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``L`` (0 or 1) owns DQ ``8L`` to ``8L+7`` and DMI ``L``. Bit ``8*b + i`` of ``rxL_dq`` and ``txL_dq`` is beat ``b`` of the lane's DQ ``i``; bit ``b`` of ``rxL_dmi`` and ``txL_dmi`` is beat ``b`` of its DMI.

============== ===== ======== ===========================================================
port           dir   clock    description
============== ===== ======== ===========================================================
rxL_dq[63:0]   in    rclkL    read data as sampled by the slices
rxL_dmi[7:0]   in    rclkL    read DMI (DBI flags)
rxL_valid      in    rclkL    this rclk cycle carries one read burst of the lane
txL_dq[63:0]   out   phy_clk  write data
txL_dmi[7:0]   out   phy_clk  write DMI: DBI flags, write mask or 0
txL_oe[7:0]    out   phy_clk  drive enable of DQ and DMI, one bit a beat
txL_wck[7:0]   out   phy_clk  WCK level of each beat: ``8'b0101_0101`` while WCK runs, else 0
txL_rden[7:0]  out   phy_clk  read gate of each beat
ca_ca[13:0]    out   phy_clk  CA bits of one CK, as ``dfi_address``
ca_cs[3:0]     out   phy_clk  chip selects, as ``dfi_cs``
ca_ck_en       out   phy_clk  CK runs
ca_reset_n     out   phy_clk  DRAM reset
dly_rdL[89:0]  out   phy_clk  active read codes, bits ``10p+9:10p`` for pin ``p`` (0 to 7 DQ, 8 DMI)
dly_wrL[89:0]  out   phy_clk  active write taps, same layout
dly_dqsL[49:0] out   phy_clk  active strobe codes: 0 RDQS_t, 1 RDQS_c, 2 WCK_t, 3 WCK_c, 4 read gate
dly_ca[99:0]   out   phy_clk  active CA codes: 0 to 6 CA0 to CA6, 7 CS0, 8 CS1, 9 CK
dly_upd[2:0]   out   phy_clk  one-cycle update strobe of a slice group: 0 lane 0, 1 CA, 2 lane 1
============== ===== ======== ===========================================================

South pins stand in slice order from west to east: lane 0 (DQ0 to DQ7, DMI0, the strobe slice with ``rclk0``), the CA slice, lane 1 (DQ8 to DQ15, DMI1, the strobe slice with ``rclk1``). Each DQ or DMI slice carries its own bits of ``rxL_dq``/``rxL_dmi``, ``txL_dq``/``txL_dmi`` and its codes in ``dly_rdL`` and ``dly_wrL``. The strobe slice carries ``rxL_valid``, ``txL_oe``, ``txL_wck``, ``txL_rden`` and ``dly_dqsL``. The CA slice carries ``ca_*``, ``dly_ca`` and ``dly_upd``. ``flow/pins_chan.tcl`` holds the exact order, and it freezes at RTL freeze.

Write path
----------

Write data that is valid with ``dfi_wrdata_en`` in cycle n appears on ``txL_dq`` in cycle n+3+c, where c (0 to 3) is the pin's cycle alignment from its write line register. DQ and DMI pins are aligned one by one. ``txL_oe`` is ``8'hFF`` in every cycle in which any pin of the lane drives write data, and 0 otherwise; ``txL_dq`` and ``txL_dmi`` are 0 in cycles without write data.

With ``CTRL.wr_dbi_en`` = 1, each beat's byte of a lane is inverted when it holds more than four ones, and its DMI bit is then 1, else 0. The mask is then not sent. With ``CTRL.wr_dbi_en`` = 0 and ``CTRL.wr_dm_en`` = 1, DMI carries ``dfi_wrdata_mask``. With both 0, DMI is 0.

Write data of writes sent before the PHY master window is granted is still taken in the window. ``dfi_wrdata_en`` is ignored from the cycle after the first cycle in which the window is granted and the channel drained (see DFI control) until the window ends. Training write data takes the write path in place of DFI data in any cycle in which it is sent, with DBI and the mask off and its own DMI bits on ``txL_dmi``. Outside training, ``txL_rden`` is ``8'hFF`` in cycle n+2 for a ``dfi_rddata_en`` in cycle n.

WCK runs (``txL_wck`` = ``8'b0101_0101``) while ``CTRL.wck_on`` is 1, in the 16 cycles after any cycle with ``dfi_wrdata_en`` or ``dfi_rddata_en`` at 1, and while a training step runs.

Read path
---------

Each lane has a capture FIFO of ``RD_FIFO_DEPTH`` entries of 73 bits (valid, DMI, DQ). The write pointer advances on every ``rclkL`` edge, and the entry takes ``rxL_valid``, ``rxL_dmi`` and ``rxL_dq`` as they are. The read pointer advances on every ``phy_clk`` edge. The offset ``k`` of a lane is the number of ``phy_clk`` edges from the ``rclkL`` edge that writes an entry to the edge that loads it into the read register. After a restart ``k`` is ``RD_OFFSET`` or ``RD_OFFSET``\+1, which depends on the clock phase and on the synchronizer, and it is fixed from then on. ``RD_OFFSET`` ranges from 2 to ``RD_FIFO_DEPTH``\-1.

After the read register come DBI decode, the alignment stage and the DFI output register, one cycle each, plus ``RD_ALIGN`` extra cycles (0 to 3) in the alignment stage. A burst on ``rxL_*`` at ``rclkL`` edge 0 therefore reaches ``dfi_rddata`` at ``phy_clk`` edge k+3+``RD_ALIGN``. At the minimum ``RD_OFFSET`` of 2 with ``RD_ALIGN`` of 0 this is at most 6 cycles.

With ``CTRL.rd_dbi_en`` = 1, each beat's byte is inverted when its DMI bit is 1. ``dfi_rddata_dbi`` carries the received DMI bits either way. ``dfi_rddata_valid`` is 1 when both lanes' valid bits are 1 at the output. When only one lane's valid bit is 1, ``dfi_rddata_valid`` stays 0 and ``ERR.lane_mismatch`` sets. A lane that is in capture reset or untrained contributes a valid bit of 0.

Restart. When a lane leaves capture reset (or ``phy_rst_n``), its write pointer starts at entry 0, and the write of entry 0 toggles a marker that crosses to ``phy_clk`` through a two-flop synchronizer. The read pointer starts when the marker arrives, so that entry 0 is read ``RD_OFFSET``\-2 cycles after the arrival. Until the marker arrives the lane's output valid bit is 0. ``STATUS.restart_doneL`` shows that the marker has arrived. The marker is set by the first write of entry 0 after the capture domain leaves reset and then stays set, so the read pointer restarts once a restart. A capture reset does not clear the FIFO entries, because no entry is read as valid before it has been written again.

When ``RD_OFFSET`` of a lane changes, its read pointer moves by the difference two cycles after the new value takes effect, and bursts in the FIFO at that moment can be lost or repeated. A value outside 2 to ``RD_FIFO_DEPTH``\-1 from the bus is stored as the nearest limit and reads back as stored.

Read data that reaches the DBI stage while no read of the lane is outstanding belongs to training, also after the window that sent its command has ended. Its valid bit is cleared there, so it raises neither ``dfi_rddata_valid`` nor ``ERR.lane_mismatch``. Reads that the controller sent before the window was granted therefore return normally inside it.

CA path
-------

``dfi_address`` and ``dfi_cs`` in cycle n appear on ``ca_ca`` and ``ca_cs`` in cycle n+2. A DFI command in a cycle in which the PHY master window is granted (``dfi_phymstr_req`` and ``dfi_phymstr_ack`` both 1) is dropped, and one in any other cycle is sent, so a command sent in the cycle before the grant still reaches the CA slice. Inside the window the CA slice is driven by the training command generator. ``ca_ck_en`` is the inverse of ``dfi_dram_clk_disable`` and ``ca_reset_n`` equals ``dfi_reset_n``, each two cycles later.

DFI control
-----------

``dfi_phymstr_req`` is 1 while a training step runs, while a capture reset request is armed, while either lane is in capture reset, has no restart yet, or is untrained, for 8 cycles after the codes of a training load appear (see Delay codes), and up to the 16th cycle after a time-out sets ``ERR.timeout``, by when a burst that the read gate let in has left the read path. The controller must then stop commands and answer with ``dfi_phymstr_ack``. The request drops in the cycle after the step ends, provided both lanes are trained and no request or hold remains.

The channel is drained in cycle m when no DFI command is sent to the CA slice in cycles m-63 to m, ``dfi_wrdata_en`` and ``dfi_rddata_en`` are 0 in cycles m-15 to m, and no read is outstanding in cycle m. The enables of a command sent before the window is granted are therefore taken if they follow it by at most 64 cycles, the span in which a training read must return (see Training command table), which is longer than any read or write latency that the controller can give the memory. A training step sends a command only in a cycle in which ``dfi_phymstr_req`` and ``dfi_phymstr_ack`` are both 1 and were both 1 with the channel drained in the cycle before, so its first command waits until the controller's traffic has drained. A training command sent in cycle s appears on ``ca_ca`` in cycle s+2. The first sweep code of a write eye waits for the same condition.

A ``dfi_rddata_en`` while a lane is in capture reset, not restarted or untrained sets ``ERR.rd_dropL`` for that lane. A read is outstanding for a lane from its ``dfi_rddata_en`` until that lane's valid bit at the DFI output register. A ``dfi_rddata_en`` that sets ``ERR.rd_dropL`` starts no outstanding read. A read counts as returned in the cycle of that valid bit, so it is no longer outstanding in the cycle in which ``dfi_rddata_valid`` returns it. No read of the channel is outstanding when neither lane has one, which also holds after a read whose two valid bits came in different cycles and so gave ``ERR.lane_mismatch`` and no ``dfi_rddata_valid``. If a lane has reads outstanding and in 128 cycles in a row accepts no ``dfi_rddata_en`` and returns no read, it gives them up in the last of those cycles: its count clears and ``ERR.rd_dropL`` sets. This happens only when a read is lost, for example one whose command was sent inside the PHY master window and dropped, and it keeps such a read from stalling the drain.

``dfi_ctrlupd_ack`` follows ``dfi_ctrlupd_req`` one cycle later while no training step runs; during a step it stays 0. ``dfi_lp_ack`` likewise follows ``dfi_lp_ctrl_req`` or ``dfi_lp_data_req``, and stays 0 while a step runs. ``dfi_init_complete`` is 0 in reset and while ``dfi_init_start`` is 1: it falls in the cycle after ``dfi_init_start`` rises, and is 1 from the second cycle after ``dfi_init_start`` falls (or from cycle r+4 when ``phy_rst_n`` rises in cycle r). While the ``phy_clk`` domain is in reset, ``dfi_phymstr_req`` is 1 and ``ca_reset_n``, ``ca_ck_en``, ``ca_ca``, ``ca_cs`` and the other control outputs are 0.

``dfi_phyupd_req`` rises in cycle n+2 for a ``DLY_UPDATE`` request in cycle n while no update is in progress. A ``DLY_UPDATE`` of 0 requests nothing, and ``dfi_phyupd_ack`` is ignored while ``dfi_phyupd_req`` is 0. Let m be the first cycle in which ``dfi_phyupd_req`` and ``dfi_phyupd_ack`` are both 1, the channel is drained and no training step runs. An update that is pending when a step starts waits for the step's end, because the step's sweeps own the active codes. The named groups' active codes load from their shadows in cycle m+2, so the new codes and the groups' ``dly_upd`` bits appear in cycle m+3. ``dfi_phyupd_req`` stays 1 up to cycle m+11, for the 8 cycles after the codes appear, and is 0 in cycle m+12. Groups of ``DLY_UPDATE`` requests up to cycle m join the load. Later ones form the next request, and its ``dfi_phyupd_req`` rises in the cycle after the first cycle from m+12 on in which ``dfi_phyupd_ack`` is 0.

Delay codes
-----------

Every delay line has a shadow register, written from the bus, and an active register, which drives ``dly_*``. Every change of ``dly_rdL``, ``dly_wrL``, ``dly_dqsL`` or ``dly_ca`` outside reset comes with its group's ``dly_upd`` bit in the same cycle, sweep steps included. Codes are 10 bits, 1024 taps over one CK period, so 128 codes are one unit interval. A write line holds a 12-bit position: ``[11:10]`` the pin's cycle alignment and ``[9:0]`` its tap, and a carry out of the tap moves the cycle. Cycle 1 or 2 is the normal setting, so one spare cycle remains at each end. Read, strobe and CA codes saturate at 0 and 1023.

Three writers reach the shadows: the bus, a training step and drift tracking. Training and drift tracking are steps of one FSM, so they never meet. A bus write of a shadow register, or of ``DLY_UPDATE``, while a step runs is dropped and sets ``ERR.bus_collision``. A read of a shadow during a step returns its current value.

During a read or write sweep the active codes of the swept lines are the sweep codes, and the shadows keep their values. At the end of the step each reachable centre is written to its shadow, and then all active codes of both lanes load from the shadows, with ``dly_upd[0]`` and ``dly_upd[2]`` pulsing. A pin whose centre cannot be reached keeps its shadow and sets its ``UNREACH`` bit. After a time-out in a sweep, the active codes of both lanes load again from the unchanged shadows, with ``dly_upd[0]`` and ``dly_upd[2]`` pulsing.

Every load of active codes from the shadows takes place inside a granted window on a drained channel (see DFI control). A ``DLY_UPDATE`` uses the PHY update window. The loads of a training step (at the end of a sweep, after a time-out in a sweep, and for the moves of a drift step) use the PHY master window, and a step that reaches such a load waits for it. The load is in cycle m+2 and the new codes appear in cycle m+3, where m is a cycle in which the window is granted and the channel drained. Enables in cycles m+1 and m+2 do not stop it. The window is then held for the 8 cycles after the codes appear: ``dfi_phyupd_req`` as given under DFI control, and ``dfi_phymstr_req`` up to cycle m+11 at least. Sweep codes change inside the window that the step holds.

Training
--------

The partition has one training FSM. It steps both lanes together because they share the channel's commands. A step is started by a write of ``TRAIN_CMD``; a write while a step runs is dropped and sets ``ERR.bus_collision``. ``STATUS.busy`` is 1 from the cycle after the write until the step ends. A ``TRAIN_CMD`` write with step code 0 or 7 starts nothing, and ``STATUS.busy`` stays 0. During the full step, ``STATUS[15:12]`` shows 6.

Training command table
~~~~~~~~~~~~~~~~~~~~~~

The training command generator drives the CA slice only in the PHY master window. A command is one cycle with ``ca_cs`` = ``4'b0011`` (rank 0), opcode in ``ca_ca[6:0]`` and operand in ``ca_ca[13:7]``. Between commands ``ca_cs`` and ``ca_ca`` are 0. Commands are at least 8 cycles apart.

====== ======= ========================== ==========================================================
opcode name    operand ``ca_ca[13:7]``    DRAM response
====== ======= ========================== ==========================================================
0x01   MRW     mode register address      the next cycle carries the data in ``ca_ca[7:0]`` with ``ca_cs`` = 0
0x02   MRR     mode register address      one burst on both lanes: every beat of DQ ``i`` carries bit ``i`` of the register; DMI 0
0x03   RDC     0                          one burst of the read calibration pattern
0x04   WFF     0                          stores the write burst that the PHY sends ``TRAIN_WL`` cycles after the command
0x05   RFF     0                          returns the oldest stored burst
0x06   OSCS    0                          starts the WCK-to-DQ oscillator
0x07   OSCE    0                          stops it; MRR of 35 and 36 then gives each lane's count (low, high byte)
====== ======= ========================== ==========================================================

Mode registers used: 32 (read calibration pattern, one bit a beat), 15 (lane 0 invert mask: bits 0 to 7 for DQ0 to DQ7), 20 (lane 1 invert mask), 35 and 36 (oscillator count). Beat ``b`` of a read calibration burst on DQ ``i`` of lane ``L`` is ``MR32[b] ^ invert_L[i]``, and on DMI it is ``MR32[b]``. The write FIFO holds 8 bursts. Read data from RDC, RFF and MRR comes back on ``rxL_*`` with ``rxL_valid`` after the DRAM's read latency, which training measures. Training compares read data as received, without DBI decode.

Training sends one read command at a time and waits for both lanes' bursts, or the time-out, before the next command. ``txL_rden`` is ``8'hFF`` from the second cycle after the read command on ``ca_ca`` through the third cycle after the cycle that ends with the edge loading the later burst into its read register, or until the time-out. A read times out when a lane's burst is not in its FIFO read register by cycle c+64, for the command on ``ca_ca`` in cycle c. A time-out sets ``ERR.timeout`` and ends the step, with no code or offset written.

Steps
~~~~~

========= ===== ==========================================================================================
step      code  action
========= ===== ==========================================================================================
offset    1     writes MR32, MR15 and MR20 from ``RDC_PATTERN``; sets ``RD_OFFSET`` to 2 and 2, waits at least 16 cycles and until both ``STATUS.restart_doneL`` are 1 (a time-out after 80 cycles); sends one RDC; measures for each lane the cycles ``A_L`` from the command to the first valid burst of lane L at the read register; sets ``RD_OFFSET`` of lane L to 2 + max(A_0, A_1) - A_L and marks both lanes trained. After a time-out, or when an offset would exceed ``RD_FIFO_DEPTH``\-1 (which sets ``UNREACH`` bit 31), ``RD_OFFSET`` keeps 2 and 2 and both lanes are untrained.
read eye  2     writes MR32, MR15 and MR20 from ``RDC_PATTERN``; sweeps the read codes of all 18 read lines over 128 codes from ``RD_BASE`` (saturating), ``TRAIN_CFG.passes`` times; at each code sends 2^``TRAIN_CFG.bursts`` RDC commands and counts the wrong beats of each pin
write eye 3     sweeps the write positions of all 18 write lines over 128 codes from ``WR_BASE`` (carrying into the cycle); at each code sends 2^``TRAIN_CFG.bursts`` WFF commands with data, then as many RFF, and counts the wrong beats of each pin against the data sent
drift     4     runs the oscillator for ``OSC_TIME`` cycles, reads each lane's count and moves each lane's write positions, see below
osc ref   5     runs the oscillator as for drift and loads ``DRIFT_REFL`` with each lane's count, moving no code
full      6     offset, read eye, write eye and osc ref in that order, stopping at the first step that times out
========= ===== ==========================================================================================

A code step waits 8 cycles after the sweep code changes before its first command. In the write eye, the RFF commands of a code step follow its last write burst by at least 8 cycles, counted from the burst at pin cycle 1, and a sweep position above 4095 is held at 4095. ``TRAIN_WL`` values below 4 act as 4.

Write data for the write eye comes from a PRBS15 generator (x^15 + x^14 + 1) of each lane when ``TRAIN_CFG.pattern`` is 0. The generator holds a 15-bit state s, loaded from ``PRBS_SEED`` at each code step (0 loads 1). Each output bit is s[14], after which s becomes {s[13:0], s[14] ^ s[13]}. Bit j of burst n is output bit 72n+j of the code step and goes to beat ``j / 9``, pin ``j % 9``. The data returned by RFF is compared with the same sequence. With ``TRAIN_CFG.pattern`` = 1, burst ``n`` of a code step is word ``n`` of the lane's pattern memory: bit ``8b+i`` is beat ``b`` of DQ ``i``, and the DMI beat ``b`` is the inverse of bit ``8b``.

Error accumulation. Each code step adds its count of wrong beats for each pin, up to 127, to the pin's field of the error word of that code: word c for read code c, word 128+c for write code c. Field ``p`` of a word is bits ``7p+6:7p`` (p = 8 is DMI); bit 63 is 0. The first pass of a sweep writes each word without reading it; later passes read the word, add with saturation at 127, and write it back two cycles after the read. Code steps are at least 8 cycles apart.

Edge find and centring. After the last pass each pin's 128 counts are scanned from code 0 upward. The longest run of codes with a count of at most ``TRAIN_CFG.threshold`` is the pin's window (the first such run on a tie). If its width is at least ``TRAIN_CFG.min_window`` the centre is the sweep start plus the window's first code plus half its width, rounded down. A read centre above 1023 (reached by saturation) is not reachable, nor is a write position above 4095, nor a window that is too narrow. A pin with no code at or below the threshold is unreachable, whatever ``TRAIN_CFG.min_window`` is. ``ERR.unreachable`` sets in the cycle a step sets any ``UNREACH`` bit. ``UNREACH`` is written, and ``ERR.unreachable`` sets, one cycle after ``STATUS.busy`` falls at the end of every step, with the bits gathered in that step (in the full step, in all its sub-steps), and a pin's read and write results set the same bit.

Drift tracking. With the lane's count ``N`` and its ``DRIFT_REFL`` value ``R``, when ``|N - R|`` exceeds ``DRIFT_CFG.threshold`` each of the lane's nine write shadows moves by ``((R - N) * DRIFT_CFG.gain) >>> 4`` codes (signed, gain unsigned, limited to +/-127; a move of 0 codes moves none), with carry into the cycle, and ``DRIFT_REFL`` takes ``N``. A position that would leave 0 to 4095 is not moved, and its ``UNREACH`` bit sets. The new positions are written to the shadows and then loaded into the active registers, in the window as at the end of a sweep. ``STATUS.drift_alarm`` sets when any move was limited. A lane whose difference does not exceed the threshold keeps its positions and its ``DRIFT_REFL``; a lane that exceeds it takes N even when a move is limited or a position is unreachable. A drift step that moves no position does not load the active codes, and ``STATUS.drift_alarm`` and ``ERR.drift_limit`` count only lanes that moved. The oscillator count of each lane is beat 0 of DQ0 to DQ7 of its MRR bursts (MR35 low byte, MR36 high byte). OSCE is sent ``OSC_TIME`` cycles after OSCS, or 8 cycles after it when ``OSC_TIME`` is below 8, or at the first later cycle in which a command may be sent.

Registers of the partition
--------------------------

Word addresses on ``bc_addr``. Reads of an address not listed return 0 and set ``ERR.bad_addr``; writes to it are dropped and set it too. Fields not listed read 0. A write to ``ID``, ``STATUS``, ``UNREACH``, ``ERR_DATA_LO``, ``ERR_DATA_HI`` or ``ACTIVE`` is ignored and sets no error, and a read of ``TRAIN_CMD`` or ``DLY_UPDATE`` returns 0 and sets no error. A bus write of ``TRAIN_CFG``, ``RD_BASE``, ``WR_BASE``, ``RDC_PATTERN``, ``PRBS_SEED``, ``RD_OFFSET``, ``TRAIN_WL``, ``OSC_TIME``, ``DRIFT_CFG``, ``DRIFT_REF0`` or ``DRIFT_REF1`` while a step runs is dropped and sets ``ERR.bus_collision``. An error event in the cycle of a write that clears its bit leaves the bit set, and ``dfi_error`` pulses in the cycle in which an ``ERR`` bit changes from 0 to 1. ``STATUS[11:0]`` gives the bits as they are in cycle n+1, and ``cl_status`` shows bits [7:0] one cycle later. During a sweep, ``ACTIVE`` reads of the swept lines return the sweep code.

====== ============= ==== ============ ==========================================================
addr   name          type reset        fields
====== ============= ==== ============ ==========================================================
0x000  ID            RO   0x4446_0100  identification
0x001  CTRL          RW   0            [0] rd_dbi_en [1] wr_dbi_en [2] wr_dm_en [3] cap_rst0 [4] cap_rst1 [5] wck_on
0x002  STATUS        RO   --           [7:0] as ``cl_status`` [8] restart_done0 [9] restart_done1 [10] cap_rst_active0 [11] cap_rst_active1 [15:12] step running
0x003  ERR           W1C  0            [0] rd_drop0 [1] rd_drop1 [2] lane_mismatch [3] bus_collision [4] timeout [5] unreachable [6] drift_limit [7] bad_addr
0x004  TRAIN_CMD     WO   --           [2:0] step code; reads 0
0x005  TRAIN_CFG     RW   0x0000_8005  [1:0] passes-1 [3:2] bursts (log2) [10:4] threshold [17:11] min_window [18] pattern
0x006  RD_BASE       RW   0x1C0        [9:0] first read code of a sweep
0x007  WR_BASE       RW   0x5C0        [11:0] first write position of a sweep
0x008  RDC_PATTERN   RW   0x0000_0055  [7:0] MR32 pattern [15:8] lane 0 invert [23:16] lane 1 invert
0x009  PRBS_SEED     RW   0x0000_7FFF  [14:0] seed, 0 reads as 1
0x00A  RD_OFFSET     RW   0x22         [3:0] lane 0 [7:4] lane 1, 2 to depth-1, other values are limited
0x00B  RD_ALIGN      RW   0            [1:0] lane 0 [3:2] lane 1
0x00C  TRAIN_WL      RW   8            [5:0] cycles from WFF to its write burst on ``txL_dq`` (pin cycle 1)
0x00D  OSC_TIME      RW   0x100        [15:0] oscillator run time in cycles
0x00E  DRIFT_CFG     RW   0x0000_1002  [7:0] threshold [15:8] gain (4.4 fixed point)
0x00F  DRIFT_REF0    RW   0            [15:0] lane 0 reference count [31:16] last count (RO)
0x010  DRIFT_REF1    RW   0            lane 1, as above
0x011  UNREACH       RO   0            [8:0] lane 0 pins [24:16] lane 1 pins, of the last step [31] offset out of range
0x012  DLY_UPDATE    WO   --           [0] lane 0 [1] CA [2] lane 1: load active codes from shadows through a PHY update
0x013  PAT_ADDR      RW   0            [7:0] word [8] lane
0x014  PAT_DATA_LO   RW   --           [31:0] of the word
0x015  PAT_DATA_HI   RW   --           [63:32] of the word
0x016  ERR_ADDR      RW   0            [7:0] word [8] lane
0x017  ERR_DATA_LO   RO   --           [31:0] of the error word
0x018  ERR_DATA_HI   RO   --           [63:32] of the error word
0x100+ SHADOW        RW   see below    shadow code of line i at 0x100+i
0x300+ ACTIVE        RO   see below    active code of line i at 0x300+i
====== ============= ==== ============ ==========================================================

Memory access. A write of ``PAT_DATA_LO`` holds the low half; a write of ``PAT_DATA_HI`` writes the 64-bit word to the pattern memory at ``PAT_ADDR`` and then increments the word field. A read of ``PAT_DATA_LO`` reads the word at ``PAT_ADDR`` from the memory and returns its low half; a read of ``PAT_DATA_HI`` returns the high half of that same word and then increments the word field. ``ERR_ADDR``, ``ERR_DATA_LO`` and ``ERR_DATA_HI`` read the error memory in the same way. Accesses of ``PAT_DATA_LO``, ``PAT_DATA_HI``, ``ERR_DATA_LO`` and ``ERR_DATA_HI`` from the bus while a step runs are dropped, leave ``PAT_ADDR`` and ``ERR_ADDR`` unchanged and set ``ERR.bus_collision``; such reads return 0. Writes of ``PAT_ADDR`` and ``ERR_ADDR`` are taken. The word field wraps from 255 to 0 and keeps the lane bit. ``PAT_DATA_HI`` and ``ERR_DATA_HI`` each return the high half of the last word read through their own ``_LO`` register (0 after reset), also when sent in the next cycle. The memories' contents are undefined after power-up and after any reset.

Line index i of ``SHADOW`` and ``ACTIVE``:

========== ============================= ==================
i          line                          reset
========== ============================= ==================
0 to 8     lane 0 read, DQ0 to DQ7, DMI0  0x200
16 to 24   lane 0 write position          0x400 (cycle 1, tap 0)
32 to 36   lane 0 strobe 0 to 4           0x200
64 to 72   lane 1 read                    0x200
80 to 88   lane 1 write position          0x400
96 to 100  lane 1 strobe 0 to 4           0x200
128 to 137 CA0 to CA6, CS0, CS1, CK       0x200
========== ============================= ==================

Read, strobe and CA shadows are 10 bits; write shadows are 12 bits. The active registers reset to the same values. ``dly_wrL`` carries bits [9:0] of the active write positions, and bits [11:10] set the pin's cycle alignment in the write path.

``STATUS`` and ``cl_status``:

==== ================ ===============================================================
bit  name             meaning
==== ================ ===============================================================
0    trained0         lane 0 has a trained offset since its last restart
1    trained1         lane 1, likewise
2    busy             a training step runs
3    error            some ``ERR`` bit is set
4    drift_alarm      the last drift step limited a move; clears at the next drift step
5    init_complete    as ``dfi_init_complete``
6    window           ``dfi_phymstr_req`` or ``dfi_phyupd_req`` is 1
7    rd_drop          ``ERR.rd_drop0`` or ``ERR.rd_drop1`` is set
==== ================ ===============================================================

Resets of the partition
-----------------------

``phy_rst_n`` resets every register of the partition and both capture domains. The memories keep undefined contents. When ``phy_rst_n`` is asserted, ``txL_oe`` is 0 from the first ``phy_clk`` edge; ``txL_dq`` and ``txL_dmi`` can still carry the data of a write in flight in that first cycle, and are 0 from the second edge. If ``phy_rst_n`` rises in cycle r, DFI inputs up to cycle r+1 are ignored, as bus requests are, and write data with ``dfi_wrdata_en`` in cycle r+2 is taken. After release the lanes restart as above and are untrained, so ``dfi_phymstr_req`` is 1 until an offset step has run.

``CTRL.cap_rstL`` requests a reset of lane L's capture domain alone: its write pointer and restart marker (``rclkL``), and its read pointer, restart flag and trained flag (``phy_clk``). Nothing else is reset. A ``CTRL`` write in cycle n that changes the bit from 0 to 1 arms a request in cycle n+2, and ``dfi_phymstr_req`` is 1 from cycle n+3 while the request is armed. The request is applied in the first cycle m from n+2 on in which ``dfi_phymstr_req`` and ``dfi_phymstr_ack`` are both 1, ``dfi_rddata_en`` is 0, no DFI command has been sent to the CA slice in cycles m-63 to m and no read of the channel is outstanding. Reads accepted before cycle m return normally with ``dfi_rddata_valid``.

The capture reset is in force from cycle m+1, with ``STATUS.cap_rst_activeL`` at 1 and the lane's valid bit at 0, up to and including the first cycle from m+4 on in which the bit is 0. It therefore lasts at least 4 cycles, and a write in cycle p that clears the bit ends it after cycle p+2 at the earliest. A request that is armed when the bit is cleared again is still applied, for 4 cycles, because DFI does not let the PHY drop ``dfi_phymstr_req`` before it is acknowledged. Setting the bit again while the reset is in force arms a new request, which is applied as above. When the reset ends the lane restarts and is untrained, so ``dfi_phymstr_req`` stays 1, and the window is held, until an offset step has trained the lane.

Top ports
---------

Every partition port except ``phy_clk``, ``phy_rst_n``, the scan ports and the bus appears at the top behind ``ch<N>_`` (for example ``ch3_dfi_wrdata``, ``ch3_rx1_dq``, ``ch3_rclk1``). The top adds:

================ ===== ======= =======================================================
port             dir   clock   description
================ ===== ======= =======================================================
phy_clk          in            to every partition and the top's own logic
phy_rst_n        in            phy_clk domain reset of the top and all partitions
pclk             in            APB clock, 100 MHz, asynchronous
presetn          in            APB reset
apb_psel         in    pclk    APB3
apb_penable      in    pclk
apb_pwrite       in    pclk
apb_paddr[17:0]  in    pclk    byte address
apb_pwdata[31:0] in    pclk
apb_prdata[31:0] out   pclk
apb_pready       out   pclk
apb_pslverr      out   pclk
irq              out   pclk    level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
scan_en          in
scan_mode        in
scan_in[33:0]    in            [4N+3:4N] chains of partition N, [32] top pclk chain, [33] top phy_clk chain
scan_out[33:0]   out
================ ===== ======= =======================================================

APB address map
---------------

``apb_paddr[17:14]`` selects a window and ``apb_paddr[13:2]`` the register word; ``apb_paddr[1:0]`` is ignored.

======== ================================================================================
window   target
======== ================================================================================
0        top registers
1 to 8   registers of partition 0 to 7
9        write to every partition whose bit is set in ``BCAST_MASK``; a read ends with PSLVERR
10 to 15 PSLVERR
======== ================================================================================

Every access takes at least one wait state. ``apb_penable`` is not used: in its idle state the slave takes an access whenever ``apb_psel`` is 1. Accesses of ``IRQ_STATUS`` and ``IRQ_ENABLE``, and those that end with PSLVERR because of their window, take one wait state. A partition access crosses to ``phy_clk``, is sent on the bus and waits for the ``cl_ack`` of every partition that it selects before ``apb_pready`` rises. The number of wait states of an access that crosses to ``phy_clk`` is not fixed: it depends on the phase of the two clocks, on the other bus requests, and after a reset of either side on when the crossing is ready again. As in APB3, ``apb_prdata`` is valid only in the cycle of a read in which ``apb_pready`` is 1. Its value in every other cycle is not specified, and a master must not use it. An access ends with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0 when its window is 10 to 15, when it reads window 9, when its bus request times out (see Bus master), or when it targets a ``phy_clk`` register (every register but ``IRQ_STATUS`` and ``IRQ_ENABLE``) and meets a ``phy_clk`` reset (see Resets of the top). ``IRQ_STATUS`` and ``IRQ_ENABLE`` are on ``pclk``, so their accesses complete normally while ``phy_rst_n`` is asserted, and ``phy_rst_n`` leaves them unchanged.

Top registers
-------------

====== ================ ==== =========== =========================================================
addr   name             type reset       fields
====== ================ ==== =========== =========================================================
0x000  TOP_ID           RO   0x4446_5400 identification
0x001  SEQ_MASK         RW   0xFF        [7:0] channels that the sequencer trains
0x002  BCAST_MASK       RW   0xFF        [7:0] channels that a window 9 write reaches
0x003  SEQ_CMD          WO   --          [2:0] step code, as ``TRAIN_CMD``; starts the sequencer; reads 0
0x004  SEQ_STATUS       RO   0           [0] busy [15:8] channels that ended without error [23:16] channels that ended with error
0x005  TIMER_CTRL       RW   0           [7:0] drift timer enable [15:8] retrain timer enable
0x006  IRQ_STATUS       W1C  0           [0] sequence done [1] sequence error [2] timer step error [3] stray access: set by every access that ends with PSLVERR, whatever the cause
0x007  IRQ_ENABLE       RW   0           as IRQ_STATUS
0x008  CHAN_STATUS_LO   RO   --          ``cl_status`` of channels 0 to 3, 8 bits each
0x009  CHAN_STATUS_HI   RO   --          channels 4 to 7
0x00A  BUS_TIMEOUT      W1C  0           [7:0] channels that did not acknowledge a timed-out bus request [8] timeout
0x010+ DRIFT_INTERVAL   RW   0x0001_0000 channel N at 0x010+N: [23:0] cycles between drift steps
0x018+ RETRAIN_INTERVAL RW   0x0100_0000 channel N at 0x018+N: [31:0] cycles between full retrains
====== ================ ==== =========== =========================================================

``IRQ_STATUS`` and ``IRQ_ENABLE`` are on ``pclk``; every other top register is on ``phy_clk``. Reads of an unlisted top address return 0; writes are dropped. An interrupt event that occurs while either side is in reset or not yet ready is not recorded. An event and a write of 1 to the same ``IRQ_STATUS`` or ``BUS_TIMEOUT`` bit in one cycle leave the bit set. ``irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one ``pclk`` cycle later.

Sequencer. A write of ``SEQ_CMD`` with a step code of 1 to 6 sets ``SEQ_STATUS.busy`` and clears bits [23:8]. The sequencer writes ``TRAIN_CMD`` with that code to every channel in ``SEQ_MASK`` in one broadcast bus request, then waits until every such channel's ``cl_status.busy`` has been 1 and is 0 again (or 8 cycles have passed without it rising), and records each channel in bit 8+N (no error) or 16+N (``cl_status.error`` set). It then clears busy and sets ``IRQ_STATUS.sequence_done``, and ``sequence_error`` when any channel had an error. A ``SEQ_CMD`` write while busy is dropped, and one with a code of 0 or 7 is ignored. The sequencer copies ``SEQ_MASK`` when it starts, and with ``SEQ_MASK`` at 0 it sends no request and ends at once with ``sequence_done``. The eight-cycle window starts in the cycle after the bus request ends at the hub. A channel's result is taken from ``cl_status.error``, as registered at the hub, two cycles after its busy bit is seen low. If a sequencer command reaches a channel whose timer step is still running, the partition drops it and sets ``ERR.bus_collision``, and the sequencer records that channel with an error when the running step ends.

Timers. Each channel has a drift timer and a retrain timer that count ``phy_clk`` cycles while enabled. At the end of an interval the timer asks for a drift step (code 4) or a full step (code 6) on its channel and starts again. A request waits while the sequencer is busy or the channel's ``cl_status.busy`` is 1, and a retrain waiting for a channel replaces a drift request for it. ``IRQ_STATUS.timer_error`` sets when such a step ends with the channel's ``cl_status.error`` set. A timer loads its interval while its enable bit is 0 and counts down while it is 1. It requests a step every interval cycles, the first one interval after the enable is set, and an interval of 0 acts as 1. A new interval takes effect at the next reload. Clearing an enable bit drops that timer's waiting request. A timer request also waits while a step that the top sent to the channel has not yet been seen to end, and a drift request that comes while a retrain waits is dropped.

Bus master. APB accesses, the sequencer and the timers share the bus. One request is in flight at a time. When several wait, the APB access goes first, then the sequencer, then the timers in channel order. Window 9 writes and sequencer commands are bus requests with several ``bc_sel`` lines at 1. Each partition's ``cl_ack`` reaches the hub on its own wire, and only ``cl_rdata`` is ORed into one collect return on each side of the hub. The hub registers the acknowledges and keeps each one until the request ends, which is when every partition that the request selects has acknowledged. An acknowledge from a partition that the request in flight does not select is ignored. A request whose ``bc_sel`` lines are 1 in cycle n is acknowledged in cycle n+3 and ends in cycle n+4. With ``BCAST_MASK`` at 0 a window 9 write ends at the hub without a bus request; the APB access still crosses to ``phy_clk``. The top sends bus requests at least six cycles apart.

Bus time-out. A partition acknowledges every request exactly three cycles after it, because its bus endpoint is a fixed pipeline that takes a request in every cycle and never stalls. An access of the training memories, or of a register, that a running step owns is not held until the step ends. It is dropped with ``ERR.bus_collision`` and acknowledged on time. The worst-case acknowledge latency is therefore 3 cycles, and 4 cycles from the select to the hub's register. A request that some selected partition has not acknowledged by cycle n+15 ends in cycle n+16, after four times that bound. ``BUS_TIMEOUT`` then records the time-out and the channels that did not acknowledge, and an APB access that the request carried ends with PSLVERR and ``apb_prdata`` = 0. A sequencer or timer request that times out counts as sent. Only a partition that is in reset, or that leaves reset later than the top's ``phy_clk`` logic, can fail to answer. No input of the top makes one partition answer late, so the time-out, ``BUS_TIMEOUT`` and its clear are tested by the late-acknowledge bench, which forces one selected partition's acknowledge late by up to 12 cycles and past the time-out (``make check-late-ack``).

Resets of the top
-----------------

``phy_rst_n`` resets the top's ``phy_clk`` registers and every partition. ``presetn`` resets the APB slave's ``pclk`` side, ``IRQ_STATUS`` and ``IRQ_ENABLE``. Each reset may be asserted alone.

- ``phy_rst_n`` alone: an APB access of a ``phy_clk`` register that is pending, or starts, while the ``pclk`` side sees the ``phy_clk`` reset ends with PSLVERR. No access is replayed when the domain leaves reset, and an access that starts after the ``pclk`` side has seen the release completes normally with its own data.
- ``presetn`` alone: an access in flight on the ``phy_clk`` side completes there, and its acknowledge is dropped. The first APB access after release completes normally with its own data, and nothing is replayed.

In detail, the ``pclk`` side sees ``phy_rst_n`` through a reset synchronizer clocked by ``pclk``. Its output is asserted at once, however short the ``phy_rst_n`` pulse, and released at the second ``pclk`` edge after ``phy_rst_n`` rises. An access of a ``phy_clk`` register ends with PSLVERR and ``apb_prdata`` = 0 when that output is asserted at the ``pclk`` edge that takes the access (the edge that ends its setup phase), or becomes asserted after that edge and before the edge at which ``apb_pready`` rises. ``apb_pready`` and ``apb_pslverr`` then rise at the first ``pclk`` edge after the edge that takes the access or after the assertion, whichever is later, so a reset never holds an access. An access taken at the third ``pclk`` edge after ``phy_rst_n`` rises, or later, waits until the ``phy_clk`` side is ready and completes normally. The ``phy_clk`` cycle in which that side becomes ready after ``phy_rst_n`` rises is not specified, and it shows at the ports only in the number of wait states of such an access. The crossing's request and answer toggles restart from a known state: the ``phy_clk`` reset clears the answer toggle, the ``pclk`` side holds its record of it at 0 while the synchronizer's output is asserted, and the ``phy_clk`` side's record of the request toggle follows that toggle until the side is ready. An answer from before the reset therefore never completes a later access, and no request from before it is served after it. The interrupt event toggles restart in the same way. An access that ends with PSLVERR because of ``phy_rst_n`` leaves no effect, since the reset clears any write it carried. This assumes a ``pclk`` period of at least four ``phy_clk`` periods.

When ``presetn`` is asserted, an access whose request has reached the ``phy_clk`` side completes there and its answer is dropped, and one whose request has not yet crossed is dropped, so software must treat a write pending at ``presetn`` as unknown. The ``phy_clk`` side holds its view of ``presetn`` asserted until it has seen the ``pclk`` side's reset take effect, however short the pulse, so no request from before the reset is served after it. ``apb_pready`` and ``apb_pslverr`` are gated with the ``pclk`` side's reset, which is asserted at once, so they are 0 from the moment ``presetn`` is asserted and not only from the next ``pclk`` edge. An access after the release is held with wait states until the fifth ``pclk`` edge after it; it is taken at the third ``pclk`` edge after the release, and the ``phy_rst_n`` rule above counts from that edge.

Neither side accepts a transfer while its own logic is in reset: ``apb_pready`` is 0 while ``presetn`` is asserted, and the bus and DFI ports of the partitions follow the partition's reset rules.
