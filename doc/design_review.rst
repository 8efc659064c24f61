Design Review Record
====================

1 Scope
-------

The architecture was reviewed against the customer's requirements before design work began. The
reviewers worked concrete cases through the plan (rates, buffer depths, clock crossings, resources and
pins) and reported only faults that they could show with a failing case. A second reading of the
plan added four cases (D1 to D4), and the plan of the saturation and flag counts added four more
(P1 to P4). The text and RTL of the counts were then reviewed again (cases K1 to K10), and the
plan that moves the counts into block RAM was read twice (cases Q1 to Q5 and C1 to C5). Every finding is listed below with its failing case, its severity,
the fix now in the design and the test or run that covers it. A cover that says a case has not
been run names a test that is part of the test plan but does not exist in the repository yet.

2 Serious findings
------------------

The following table lists the findings that would give wrong or lost science data.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A 10 MHz marker has 25 samples a period, which is odd, so its edge alternates word slots
       whatever the CLKDIVF start phase is. Two inputs of one polarization with different start phases
       lock 25 samples (100 ns) apart, both valid and unflagged. Stored coefficients then give 28 dB at
       bin 1 and under 10 dB from bin 10.
     - Serious
     - The marker is the reference divided by two on the board (5 MHz, 50 samples, 25 cycles) with the
       divider synchronized to the PPS. Its slot gives the start phase, and an input whose edge lands in
       the odd slot is slipped by one sample.
     - Capture unit testbench (make sim-capture): all 16 combinations of CLKDIVF start phase on the
       four inputs, offsets checked against the stimulus. Top-level scenario r1 (make sim-top).
   * - R2
     - A mod-25 counter started by a reset splits inputs across its wrap. Inputs that see one marker
       edge at phases 24 and 1 are placed a period apart (100 ns) on about 12% of resets, and the
       pin-referred time stamp moves by up to 96 ns.
     - Serious
     - The counter starts a fixed number of cycles after a PPS edge. The placement phase is set half a
       period from the first marker to lock. Every lock takes the marker instance nearest the placement
       phase, and a marker more than 3 cycles from the others is refused and flagged. The per-input
       delay enters the time stamp.
     - Capture unit testbench (make sim-capture): 125 DSP resets over every PPS-to-marker phase, four
       reset lengths and three lock orders. It found a first placement that missed its phase by a
       period in 3 of 125 resets, now fixed. Top-level scenario r2 (make sim-top).
   * - R3
     - A marker edge 150 ps before a sample boundary at commissioning drifts 300 ps with temperature,
       and the next relock lands one sample (4 ns) late without a flag.
     - Serious
     - The edge position is measured at lock by stepping the marker DELAYF, and lock is refused inside a
       guard band. The label and position are kept as alignment state that the host stores with each
       coefficient set. A relock keeps the label while the edge has moved less than one bit time and is
       flagged otherwise.
     - Capture unit testbench (make sim-capture): the edge moved 60, 20 and 70 taps between
       relocks, label and outside flag checked. Top-level scenario r3 (make sim-top).
   * - R4
     - Two ADCs in two banks of one side do not pack in nextpnr 0.11, because both claim CLKDIV0 of
       that side.
     - Serious
     - Both ADCs of a polarization share one bank (6 on the left, 3 on the right) on its two PCLK
       pairs, taking ECLK0/ECLK1 and CLKDIV0/CLKDIV1.
     - I/O skeleton place and route (make skeleton, run record "I/O skeleton place and route"),
       which also shows the two-bank variant failing to route.
   * - R5
     - The calibration accumulators use both EBR ports on dsp_clk for read-add-write, so the solver has
       no port on solver_clk. Host coefficient access also needed an unlisted crossing.
     - Serious
     - A dsp_clk read engine returns a window of bins through port A into a small FIFO on solver_clk.
       Host coefficient access goes through port B on solver_clk. Both crossings are listed in the
       clock plan.
     - Crossing check of every full-size run (scripts/check_timing.py, run record "Full-size place
       and route"): every crossing within its bound on every finished seed.
   * - R6
     - A DSP reset during interpolation returned the bank select and set ID to zero while solver_clk
       kept running, so valid frames were combined from a half-written bank under the wrong ID.
     - Serious
     - The active bank, both set IDs and the pending bit are cleared only at power-up. A DSP reset or a
       reference PLL unlock also resets the solver and discards a partly written idle bank.
     - Murphi bank model (make model, run record "Murphi protocol models"); sequencer unit testbench
       (make sim-sequencer), bank state kept through a DSP reset. Top-level scenario banks (make
       sim-top), a DSP reset while the host holds the idle bank. Top-level scenario cal_banks (make
       sim-top), a DSP reset and a PLL A unlock each in the middle of the solver's interpolation
       (TB-2): the active bank, both set IDs and the pending bit kept, the next sweep's set active one
       boundary after its bank-ready.
   * - R7
     - The host loads set 7 into bank 1 and raises bank-ready. A sweep ends before the boundary and the
       solver starts writing bank 1, and the swap then makes a half-written bank active as set 7.
     - Serious
     - A pending swap owns the idle bank. A writer takes it only with no swap pending and no bin tagged
       with it in flight. The swap and its set ID commit together at the boundary.
     - Murphi bank model (make model, run record "Murphi protocol models"); sequencer unit testbench
       (make sim-sequencer), a bank-ready during a pending swap refused and flagged. Top-level
       scenarios cal_banks (TB-1: a sweep that ends while the host's set waits for its boundary gets
       the idle bank only after the swap, and no combiner reads a bank while the solver holds it) and
       cal (TB-4: the host's ownership withdrawn by a solver reset, its write during the solver's
       writes refused, the solver's set bit-exact at the next boundary), make sim-top.
   * - R8
     - Seconds counted from PPS pulses make a missed pulse permanent: a 3 s outage leaves every later
       stamp 3 s early, unflagged.
     - Serious
     - Seconds are counted every 125,000,000 dsp_clk cycles. The PPS only checks the count and is
       flagged when missing, early or late. A sticky time-unverified flag stays until the host sets the
       time.
     - Sequencer unit testbench (make sim-sequencer): missing, early, late and extra PPS, every time
       stamp checked against the cycle count. Top-level scenario r8 (make sim-top).
   * - D1
     - One ADC clock misses 10 periods (40 ns). Five words are never written, the FIFO level falls from
       about 12 to 7 without reaching empty, and the marker stays in the same word slot. The input is
       then 10 samples from its partner with its valid bit high.
     - Serious
     - The marker is carried through the crossing FIFO and checked in dsp_clk at the placement phase
       every 25 cycles. A mismatch, or any FIFO empty or full, clears valid until a full relock and sets
       the alignment-lost flag.
     - Capture unit testbench (make sim-capture): a 10-period DCO dropout clears valid and raises
       alignment lost until a new lock. Top-level scenarios dropout, word_loss (one word) and
       word_loss_25 (25 and 50 words, found only by the level check), make sim-top.
   * - D2
     - A solver reset aborts a sweep at point 37 while the synthesizer still produces the tone. The
       tone flag clears after the settling time although the tone is still present, so integrations
       carry a strong false line with no flag.
     - Serious
     - Every abort or reset sends a tone-off command. The tone flag is held in state that no domain
       reset clears until tone-off has been sent and the settling time has passed.
     - Sequencer unit testbench (make sim-sequencer): tone-off sent first after a solver reset and
       after a DSP reset in mid-sweep, flag 7 held to the settling time after it. Top-level scenario
       cal_abort (make sim-top): a solver reset and a DSP reset in mid-sweep, and each again inside a
       window read (TB-14). The tone-off word is the next word sent, every frame with the tone at the
       ADC pins is flagged, and the next sweep's windows and coefficients equal the model bit for bit.
   * - D3
     - An update that configures correctly but does not answer on Ethernet is never left, because
       dual boot falls back only when configuration fails and the reboot command needs Ethernet.
     - Serious
     - The device powers up into the golden image and starts the updated image only on host command.
       A watchdog in the updated image returns to the golden image through PROGRAMN unless the host
       confirms the new image.
     - System unit testbench (make sim-system): PROGRAMN pulled when the watchdog expires without
       CONFIRM, CONFIRM refused after expiry. Boot testbench (make sim-boot): power-up into golden,
       update, REBOOT into the primary, the watchdog's return to golden without CONFIRM and none with
       it, each seen from the host. Fallback on a device was not run.
   * - D4
     - With the 10 MHz reference absent, PLL A is unlocked and the solver is held in reset. A host
       coefficient read then waits forever, and status reads, flash update and reboot wait behind it.
     - Serious
     - Every register request completes in ctrl_clk. A target in reset, with its PLL unlocked or silent
       for 4,096 ctrl_clk cycles, answers an error, and the handshake is resynchronized before reuse.
     - Host link unit testbench (make sim-net): a silent target answered with status 2 after 4,101
       ctrl_clk cycles, and the next request to another target served. Top-level testbench case with
       the reference absent, scenario ref_absent (make sim-top).

3 Lesser findings
-----------------

The following table lists findings that cost margin, figures or diagnosability.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R9
     - I + C Q reaches twice the 16-bit full scale for a tone in the wanted sideband.
     - Lesser
     - The combiner outputs (I + C Q)/2, rounded and saturated to +/-32,767.
     - Model unit test on the combiner's rounding and saturation corners.
   * - R10
     - Two EBRs cannot hold 256 points per sideband for both polarizations with bin and exponent.
     - Lesser
     - K is at most 128, giving 512 points of 72 bits.
     - Model sweep definition.
   * - R11
     - A gray pointer reset on one side jumps in one step while the other side reads it.
     - Lesser
     - Every crossing FIFO and handshake is reset as a whole.
     - System unit testbench (make sim-system): each domain's reset alone by register command, the
       others staying low. Reset-port testbenches (make sim-crossing-resets, sim-solver-ports):
       each crossing's both sides with a transfer in reset and in the first cycle after it. Top-level
       scenario resets (make sim-top), every domain reset in mid-stream.
   * - R12
     - A DSP reset within the pipeline latency after a boundary drops integration k before its
       readout, and only k+1 gets an aborted header.
     - Lesser
     - Every integration whose readout does not complete gets a closing header that says why.
     - Murphi readout model (make model, run record "Murphi protocol models"); top-level testbench
       scenario tb7, a DSP reset 19 to 31 cycles after a boundary (make sim-top).
   * - R13
     - A flag that follows the tone command misses the frames while the synthesizer settles after the
       off command.
     - Lesser
     - Frames are flagged from the first tone command until the settling time after the last.
     - Sequencer unit testbench (make sim-sequencer): flag 7 on every integration from the first tone
       word to the settling time after tone-off. Top-level scenarios cal, cal_max, cal_abort and
       cal_banks (make sim-top): the ADC models follow the synthesizer, and the tone flag covers every
       frame from the first word to the end of the settling frames after the tone-off word, falls at
       that end, and is set in no frame beyond them.
   * - R14
     - With two requests in flight and a one-entry cache, a retried flash write could run twice.
     - Lesser
     - One request is outstanding per service, and a repeated sequence number returns the cached
       response without executing again.
     - Murphi register model (make model, run record "Murphi protocol models"); model unit test of
       the replay rule; host link unit testbench (make sim-net), repeats answered from the kept
       response without executing.
   * - R15
     - The link budget left out the closing header packet, and a product of two 16-bit parts can
       reach 2^31 exactly.
     - Lesser
     - Corrected to 71,906 bytes and 575 us. The 54-bit bound holds.
     - Model unit tests on the packet sizes and the accumulator bound.
   * - R16
     - Holding the gearing reset while clock loss is seen stops cap_clk and never ends.
     - Lesser
     - The gearing reset is pulsed and the clock checked again.
     - Capture unit testbench (make sim-capture): a long clock loss, relock with the other CLKDIVF
       phase to the same offsets. Top-level scenario clock_loss (make sim-top).
   * - R17
     - A lost ADC clock is seen by the ctrl_clk monitor after the FIFO runs dry, so stale samples are
       marked valid.
     - Lesser
     - An input's valid bit also drops whenever its FIFO runs empty or full. The FIFO holds 64 entries.
     - Capture unit testbench (make sim-capture): a long loss empties the FIFO and a stopped dsp_clk
       fills every FIFO, with no stale sample valid. Top-level scenarios clock_loss and dropout
       (make sim-top).

4 Review of the changed architecture
------------------------------------

Three parts of the architecture changed after the first review: the golden-first boot flow, the
tone plan (the solver takes its expected bins from the tone table, checked at the sweep start) and
the time stamp anchored on the marker. They were given, with the requirements, to a reviewer who had
no part in them, who worked concrete cases through the changed sections of the specification and
the interface. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - PPS_OFFSET was added after the snap to the marker residue, so the snap was centred on the
       estimate and the result could lie 25 cycles off. With the marker edge 12 cycles after the PPS,
       PPS_OFFSET 12 and the capture latency at 7 after a PLL A relock, a marker sample 1,000,012
       cycles after the PPS was stamped 1,000,037, unflagged.
     - Serious
     - The offset enters the residue: r = (p - P + O - E) mod 25 in -12..+12, and the stamp is E + r.
       The snap then holds for an estimate error up to 12 cycles at every offset (Spectrometer
       Specification, section 4.3).
     - Sequencer unit testbench (make sim-sequencer): PPS_OFFSET -12 to +12 with the board's marker
       edge at the offset and at zero, and capture latency steps of one cycle; top-level scenario r2
       with PPS_OFFSET 0, 7, -5 and 12, and ref_absent across a PLL A relock (make sim-top).
   * - C2
     - An unconfirmed primary's watchdog, or a REBOOT, pulls PROGRAMN while the flash erases a
       sector. The device reads a busy flash, finds no preamble, and the jump sector is read from the
       same busy flash, so it stays unconfigured until a power cycle.
     - Serious
     - REBOOT is refused with status 2 while the flash updater is busy, and a watchdog expiry pulls
       PROGRAMN only once the updater is idle.
     - System unit testbench (make sim-system) and boot testbench (make sim-boot), an erase started
       just before a REBOOT.
   * - C3
     - A power cut in the middle of an update leaves a half-written primary. The golden image boots,
       and a host that restarts by writing REBOOT sends the device into the half-written image, whose
       CRC fails, so recovery rests on the device following the jump sector.
     - Serious
     - An update record (magic, length, CRC-32, seal) in sector 0x5F0000 is erased before any image
       sector can be written and programmed last. The golden image checks the image against it at
       every start and on command, and refuses REBOOT with status 2 unless the check found it valid
       (FLASH_CHECK).
     - System unit testbench (make sim-system): records with a wrong magic, seal and length, a short
       length and a changed bit refused, image writes refused before the record erase, golden REBOOT
       refused without a valid check. Boot testbench (make sim-boot): REBOOT refused with the record
       erased and after a truncated update with a record of the whole image. Run power_cut: power
       removed while an image page programs and again while the record programs, golden at each
       power-up with check result 2, REBOOT refused, image writes refused until the record is erased
       again, then a complete update checked valid and REBOOT into it.
   * - C4
     - A confirm key refused in the last cycle before the watchdog expires lost its answer, because
       PROGRAMN went low at once. The host's retry then reached the golden image, which accepted the
       key with no effect, and the host recorded a false confirm. A REBOOT retried after a lost answer
       reaches the new image, which has no kept sequence number, and reboots again.
     - Serious
     - From the expiry every request to the system block is refused with status 2 and PROGRAMN goes low
       1 ms later, so a late refusal gets out. The golden image refuses the key with status 2. After a
       request with no answer the host reads IMAGE before it retries REBOOT or the key.
     - System unit testbench (make sim-system), the key at 0 to 3 cycles before expiry and the key to
       the golden image; boot testbench (make sim-boot).
   * - C5
     - A primary confirmed at 5 s whose host link fails at 10 minutes can never return to golden
       without a power cycle, since confirmation stops the watchdog.
     - Serious
     - A keep-alive in the primary image, off after power-up, enabled with a time of 10 to 65,535 ms
       (KEEPALIVE) and reloaded by every word on the ctrl_clk register bus, returns to golden by the
       watchdog's path when it expires.
     - System unit testbench (make sim-system): reload by reads, a read at the last edge, expiry at
       exactly the time, refusal after it and PROGRAMN one delay later. Boot testbench run keepalive:
       off after configuration, held by system and flash block requests, not held by network block
       requests, expiry seen from the host and the return to golden.
   * - C6
     - The watchdog runs inside the image it supervises, so a regression that stops ctrl_clk or
       loses the PROGRAMN constraint kills the host link and the watchdog together.
     - Lesser
     - None in the FPGA. The keep-alive of C5 runs in the same image and shares the fault. An external
       supervisor on PROGRAMN belongs to the board design. The pin check (make pin-check) holds the
       production and golden tops to one pin file.
     - Listed in the README's known issues.
   * - C7
     - A stamp that overflows into the next second while a SECONDS write waits for the wrap carried
       S + 1 instead of the written value.
     - Lesser
     - The next second's number comes from the time base, which gives the waiting value when there
       is one.
     - Sequencer unit testbench (make sim-sequencer): a stamp rolling into the next second with a
       SECONDS value waiting, and without one.
   * - C8
     - With the counter started free (no PPS) and a placement phase written by the host, an input
       whose marker arrives with no room for its stall is refused every period and never placed.
     - Lesser
     - Not changed. Every integration in that state is flagged, and the host recovers by writing
       PLACEMENT_SETTING or leaving the placement to the first lock.
     - Listed in the README's known issues.
   * - C9
     - The placement counter flagged a PPS edge one cycle from its phase, which the time base accepts,
       so a PPS on a dsp_clk sampling edge set a false alarm.
     - Lesser
     - PLACEMENT_STATUS bit 11 allows one cycle either way, as the time base does.
     - Capture testbench (make sim-capture), case C9 PPS off phase: edges on phase and one cycle
       either way leave bit 11 clear, edges 2 to 12 cycles off set it, and it holds through later
       edges on phase and a control reset until the next DSP reset.
   * - C10
     - With the minimum power fixed at zero, a tone table entry whose bin is wrong, or a synthesizer
       that loses lock, yields a noise peak stored as a valid point and interpolated into the set.
     - Lesser
     - A point whose peak is below MIN_POWER times M (power-up value 8 per frame, from the model's
       levels) or off its table bin is refused, a sweep with a refused point raises no bank-ready and keeps the set
       in use, and SOLVER_STATUS gives the count, the first refused point and the outcome
       (Specification, section 6.7).
     - Model tests (make model-test) and the solver unit testbench (make sim-solver): a missing
       tone, a tone one bin off, a raised MIN_POWER, an abort, and good sweeps before and after.
       Top-level scenarios cal_wrong_bin and cal_lock_loss (make sim-top): no swap, the status's
       reason and point, integrations under the old set ID, and a swap after the next good sweep.
   * - C11
     - A smaller flash than the assumed 128 Mbit aliases user-data writes onto the golden image.
     - Lesser
     - The JEDEC ID is read at every start. Program and erase are refused unless the manufacturer
       byte is neither 0x00 nor 0xFF and the capacity byte is 0x18 (16 MiB, finding S1).
     - System unit testbench (make sim-system): FLASH_ID and the supported bit after start-up, and
       capacity bytes 0x17 to 0x20 and makers 0x00 and 0xFF at start-up. Boot testbench run
       small_flash: an 8 MiB part under a valid primary, every program and erase refused, check
       result 5 and REBOOT refused.

The reviewer also worked cases that hold: tone tables at the start check's limits, the reciprocal
bound, the interpolation end points, K = 12 at 64 bins and K = 128 at full size, the flash map's
image sizes and the PROGRAMN pulse.

5 Review of the silent-failure fixes
------------------------------------

The changed sections of the Spectrometer Specification (6.3 and 6.7) and of the Interface
Specification (2.5, 5.2, 5.5, 5.8, the flash map and the flash and system registers) were read
against the requirements by a reviewer with no part in them, who worked cases through the text and
the RTL. Every finding below is fixed as its last column states. S1, S10 and S11 have cases in the
system unit testbench (make sim-system), written from the fix by another hand: capacity bytes 0x19
and 0x20 refused, a JEDEC ID read by command 4 that neither refuses nor opens program and erase,
and KEEPALIVE times of 1 and 9 ms refused with status 2. S3 has cases in the capture testbench
(make sim-capture), written from the Interface Specification, section 5.4, apart from the RTL: each
MEASURE rule at its bounds, and MEASURE written in every cycle of a relock, where exactly the 3
cycles of the lock decision are refused, a refused write changes nothing and is accepted when
written again. S6 and S7 have cases in the solver point testbench (make sim-solver-points, part of
make sim-units), written from the specifications by another hand: MIN_POWER 0 refused, the
threshold at M of 1 and 65,535 and above 32 bits, points off their bin and below power, a window
read during an accumulation that ends the sweep refused with no bank taken, and a good sweep
swapping after a refused one. Thirteen faults planted one at a time in copies of the RTL were each
caught by at least one case. S7 is also covered at the top level by scenario cal_window_overlap (make
sim-top), in which the testbench forces the calibration correlators' accumulating net during a window
read and requires the sweep refused with SOLVER_STATUS bit 21 and the set in use kept.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - Case
     - Failing case
     - Severity
     - Fix
   * - S1
     - A 32 MiB flash (capacity byte 0x19) is accepted, but the jump sector written at 0xFF0000 is
       not at the top of that part, which 3-byte commands cannot reach, so a fallback through the
       device's top reads erased flash.
     - Serious
     - Only capacity byte 0x18 is accepted, larger parts being refused like smaller ones until the
       jump location on them is confirmed (Specification, sections 8.2 and 8.5; Interface, FLASH_CHECK
       bit 9).
   * - S2
     - Interface section 5.2 says every frame is counted exactly once, then that a frame counted in
       RX_FRAMES is counted again in RX_DROPPED when a reset takes it from the parser.
     - Lesser
     - Interface section 5.2 says that the MAC counts each frame once in one of the three
       counters, and that RX_DROPPED counts it a second time when a reset loses it after that.
   * - S3
     - MEASURE is not checked: after ALIGN_STATE position 150 is accepted at bit time 80, a MEASURE
       write of bit time 60 leaves a stored position outside the sample; a bit time of 0 refuses
       every restore.
     - Lesser
     - MEASURE refuses a guard band of 0 or not below the bit time, a bit time whose sample does not
       contain every valid stored position, and a write during a lock decision (Interface, sections
       5.4 and 5.8).
   * - S4
     - A MIN_POWER write stored on solver_clk is answered with status 2 when PLL A unlocks before the
       acknowledge returns, although the value took effect.
     - Lesser
     - MIN_POWER is listed with the writes that can take effect under status 2 (Interface, section
       3.2), and section 5.5 tells the host to read it back.
   * - S5
     - MIN_POWER is copied when a point is taken, not when its first point reaches the solver, so a
       write answered while the previous sweep still interpolates applies to the current sweep.
     - Lesser
     - Interface section 5.5 and Specification section 6.3 state the copy at the take, which waits
       while the solver still writes the previous sweep's bank.
   * - S6
     - A fixed MIN_POWER lets a noise peak through once M is above about 8,200 at full size, and
       MIN_POWER 0 is accepted.
     - Lesser
     - The point message carries M, the solver compares QQ>>>(2 log2 B - 4) with MIN_POWER times
       M, MIN_POWER powers up at 8 (1,024 at the model's M of 128) and a write of 0 is refused
       (Specification, sections 6.3, 6.6 and 6.7; Interface, sections 5.5 and 5.8).
   * - S7
     - SOLVER_STATUS bit 21 (window read during an accumulation) does not change the outcome, so
       such a sweep still becomes a set.
     - Lesser
     - A sweep with bit 21 set ends as refused at its last point and takes no bank (Specification,
       section 6.7).
   * - S8
     - Section 6.7 gives the bank-ready about 438 us after the last point, but a pending swap or a
       host-held bank delays it up to an integration or without bound.
     - Lesser
     - Specification section 6.7 states the wait for a free idle bank: up to one integration for a
       pending swap, without bound while the host owns the bank.
   * - S9
     - The first refused point is not defined when both polarizations of a point are refused, and
       bits 10 and 11 can both be set.
     - Lesser
     - Specification section 6.7 and the SOLVER_STATUS table give the order, polarization A first,
       and say that both reason bits can be set.
   * - S10
     - Flash command 4 re-reads the JEDEC ID and re-decides the capacity rule, so a glitched read
       refuses every program and erase until the next reset.
     - Lesser
     - The rule is decided from the start-up read only. Command 4 shows the ID in FLASH_ID and leaves
       FLASH_CHECK bit 9 alone (Specification, section 8.2).
   * - S11
     - KEEPALIVE accepts 1 ms, so every host-commanded control reset, which the host must wait
       1.1 ms after, expires it and returns the image to golden.
     - Lesser
     - KEEPALIVE refuses a time below 10 ms with the enable bit set (Interface, sections 5.1 and 5.8;
       Specification, section 8.4).
   * - S12
     - Found while the BASE_TAP limit was built, not by the review. The lock sequence compared the
       live BASE_TAP register with the marker tap. A write raised during an edge measurement made
       the lock end at the new tap with a position measured from the old one, off by the change and
       unflagged; a lower base tap written while the tap was stepping up past it let the 7-bit tap
       count wrap while the DELAYF stopped at 127, giving a refused lock and a 25.6 us wait.
     - Lesser
     - The capture logic takes the base tap when a lock sequence starts and holds it through the
       return and the lock, and BASE_TAP refuses a base tap that with the bit time passes tap 127
       (Specification, section 3.2; Interface, sections 5.4 and 5.8). Cover: capture testbench (make
       sim-capture), cases for BASE_TAP written during a measurement, while stepping to the old base
       and while locked, written apart from the fix; they fail on a copy that compares the live
       register.

6 Review of the saturation and flag counts
------------------------------------------

The first plan of the saturation and flag counts kept them in a banked block RAM of the science
correlator, fed by one record a frame queued from the sequencer behind the FFTs. That plan was read
against the requirements, the specification and the readout rules, and the four faults below were
found. The counts are now kept in the sequencer beside the flags and close with the closing record
(Spectrometer Specification, section 4.5). The covers are the count testbenches (make sim-counts)
and the top-level count scenarios (make sim-top). The top-level checker compares the 15 fields of
every closing header, aborted and overrun ones included, with sums over a frame probe at the aligner
output, and checks that each flag count is zero exactly when its flag is clear. The readout testbench
failed at the commit reviewed in section 7 (case K1) and passes since the fix of K1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - At N = 122 the readout reads the count fields of integration k while k+1 adds its frame
       records through the same pseudo-dual-port EBR, and a read in one of those cycles returns the
       field of k+1.
     - Serious
     - No count is added to in a memory that the readout reads. The fields of k close at its
       boundary and leave as count words, which the readout keeps in k's own slot of a count table
       of four integrations and pushes with k's descriptor.
     - Partly. make sim-counts: tb_integration_counts checks every count word of every close down
       to two-frame integrations against its reference and the bit-exact model. Top-level scenario
       counts_p4 (make sim-top) runs at the build's shortest N, 4 frames of 64 cycles, so the four
       slots of the count table turn over every 16 frames. No case reaches a descriptor discarded because an opening record took its slot of the count
       table, and in tb_readout_counts that discard never happens.
   * - P2
     - The short frame that ends just after a DSP reset never leaves the FFTs, so records queued in
       frame order run one frame ahead, and the last frame of every later integration is counted in
       the next.
     - Serious
     - The counts are formed at the aligner output over exactly the frames inside an integration,
       as the flags are, and a frame outside any integration is counted nowhere.
     - make sim-counts: tb_integration_counts starts a reset in every cycle from two before a
       boundary to past the first frame after it, with first frames of random length after the
       release, and counts nothing outside an integration. Top-level scenario counts_p3 (make
       sim-top) compares every closing header after three DSP resets with the frame probe.
   * - P3
     - A DSP reset 100 cycles after the boundary from k to k+1 leaves k's last frame in the FFT, so
       its record never reaches the correlator, while k's aborted header already shows that frame's
       flags. A flag raised only in that frame shows with a count of zero.
     - Serious
     - Counts and flags close in the same cycle and leave in the same boundary. The readout pushes
       the counts with the descriptor and, at a DSP reset, copies them from its count table into a
       reset store for both reset records. Count words that no closing record follows are never read, and the
       aborted header then carries zero frames, flags and counts.
     - Top-level scenario counts_p3 (make sim-top): three DSP resets aimed at cycles 36, 14 and 62
       of the first frame after a boundary (after the closing record, among the count words and late
       in the frame), each landing up to 13 cycles early and logged. Input 0 saturates several times
       a frame, so a lost last frame would change saturated_0. The aborted headers, with the counts
       of a closed record or with zero, equal the frame probe. make sim-counts: tb_readout_counts starts a reset in
       every cycle from the boundary to past the opening record, at both clock phases, and checks each
       aborted header by its source.
   * - P4
     - With the link stalled for three integrations at N = 122, the first frames of k+2 and k+3 write
       into the count banks of k and k+1 before their overrun headers are built.
     - Serious
     - As P3. The counts leave the sequencer at the boundary, and k's slot of the readout's count
       table is rewritten only by k+4, after k's descriptor has been pushed or discarded.
     - Top-level scenario counts_p4 (make sim-top): the host stalled for three integrations at the
       build's shortest N, where every readout is overrun, and input 2 relocked, with every closing
       header, overrun ones included, equal to the frame probe. make sim-counts: tb_readout_counts stalls the link for four integrations and checks the
       overrun headers' counts.

7 Review of the saturation and flag counts
------------------------------------------

The specification of the counts (Spectrometer Specification, sections 4.1, 4.2, 4.4, 4.5 and 5.1 to
5.3, Interface Specification, section 3.3, and the crossings of the Clock and Reset Plan) was read
against the requirements and the RTL of the sequencer and the readout, apart from their writing.
Cases were worked at DSP resets in every cycle around a boundary, two DSP resets close together,
sys resets during closing headers, overruns, N changes, the shortest and longest integrations, lost
and relocked inputs and a stopped sys_clk. K1, K2, K4 and K9 were confirmed in copies of the
readout unit testbenches that were run and are not part of the repository. A further copy put a
second DSP reset in every cycle up to past the first opening record after the release of a first,
and every closing header had the fields of the Interface Specification's table for aborted headers.
The text of K2, K5, K6 and K7 has been corrected in the documents named. K1 to K4, K8 and K9 are
fixed in the RTL, and K10 is stated as a limit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - Case
     - Failing case
     - Severity
     - Fix
   * - K1
     - The readout files each count word under the low bits of close_sequence, which the sequencer
       loads at the boundary. Specification section 4.2 listed the sequence number only as a field
       of the closing record, which comes after the 15 words, and the readout unit testbench drives
       it so. Every count word then lands in the slot of the integration closed before, and
       make sim-counts fails at commit 5da4f3d with 637 errors in 9,131 checks, for example
       integration 4 closing complete with the counts of integration 2. With close_sequence driven
       from the cycle after the boundary, the same 42 cases and 9,131 checks pass.
     - Serious
     - The readout files the count words under the number of the last opening record, which the
       reset records already use, so it needs no closing-record field before integration_close
       (c036b11). make sim-counts passes with the testbench unchanged, and the top-level count
       scenarios pass.
   * - K2
     - After a DSP reset the counts of the last two records are read from the readout's count table
       and sent over the count-word handshake, one word a round trip. With sys_clk stopped, the copy
       holds after its first word while the DSP domain runs on. The count words of the third and
       fourth integrations opened after the reset then overwrite the two slots, and the copy sends
       them once sys_clk returns. In a copy of the readout unit testbench, with sys_clk stopped for
       five integrations from just before a DSP reset (limit 4), the aborted header of integration
       3 carried its own frames, flags and count 0, but counts 1 to 14 were those of integration 7,
       including frames_flag_2 of 13 with flag 2 clear. The readout's own assertion on the slots
       fired 30 times. With sys_clk stopped for one integration the header was correct.
     - Serious
     - At the reset edge the read engine copies both slots of the new limit into a reset store in
       the upper half of the count table's block RAM, which count words never address, and the
       count-word handshake is sent from the store. The fill ends 34 dsp_clk cycles after the
       edge, and the first count word after the reset comes at least 21 cycles and N frames after
       the release (Specification, section 4.5). In a copy of the readout count testbench with
       sys_clk stopped from before a DSP reset for three or five integrations, the closed record's
       aborted header carried counts of the integration four later before the fix and its own
       counts after it. Cover: readout count testbench (make sim-counts-outages, part of make
       sim-counts), written apart from the fix, groups clock_stopped_after_limit and
       clock_stopped_before_limit, sys_clk stopped for one, three and five integrations.
   * - K3
     - The readout's assertion that no count word enters a slot under copy compares the slot of
       open_sequence, the write address before the count table was addressed by close_sequence.
       Words 7 to 14 of an integration see the next opening number. In the K2 run the assertion
       fired on all 15 words of integration 7 and on words 0 to 6 of integration 8, which overwrite
       the two slots, and on words 7 to 14 of integration 6, which go to its own slot and are a false
       alarm. Words 7 to 14 of integration 8 overwrite the last record's slot unflagged.
     - Lesser
     - The assertion compared the slot of the last opening record, the write address since the
       fix of K1. Since the fix of K2 no count word can reach the reset store, and the assertion
       checks instead that no count word arrives while the store fills.
   * - K4
     - The complete closing header of integration 0 is on the link when a DSP reset opens the abort
       walk (limit 1), and a sys reset then cuts the header off. After the sys reset the packetizer
       takes the abort walk before the closing record it holds, so the header is sent again as type
       2 with flag 11 instead of type 1, against the rule of Interface Specification section 3.3
       that a header cut off by a sys reset is sent again with the same type and fields. The counts
       stay those of the descriptor, so the identity with the flags still holds.
     - Lesser
     - A closing record of the next number to close that the packetizer holds together with its
       descriptor goes before the abort walk, with its own type (Specification, section 5.2, rule
       5). In a copy of the readout unit testbench the header of integration 0, cut by a sys reset
       after the limit had arrived at byte 17, 49, 79 or 89 or after its last byte, went out again
       as type 1 with the bytes it had. Cover: readout count testbench (make sim-counts-outages),
       group closing_header_cut, the header cut in the packetizer and after its last byte in the
       MAC.
   * - K5
     - Specification section 4.5 said that the readout stores the counts with the closing record and
       copies them into the reset records, and that no count waits in a memory that another
       integration could change. The RTL keeps the counts in a count table of four integrations by
       sequence number, rewritten by the integration four later, and the reset records carry no
       counts (K2).
     - Lesser
     - Specification sections 4.5 and 5.2 (rule 5) now describe the count table, the slot rule and
       the copy after a DSP reset, and the fixes of P1 and P3 in section 6 name the count table.
   * - K6
     - The Clock and Reset Plan listed neither the crossing of the abort limit and reset records to
       sys_clk (since release 1.0) nor the count-word handshake that follows it, nor their
       acknowledges. The timing check bounds every path by its destination clock, so these paths
       were held to 8.0 ns already, but the crossing table did not name them and the copy's latency
       limit was not written down.
     - Lesser
     - Crossings X25 to X27 are added with the 8.0 ns bound of a sys_clk or dsp_clk destination.
       The copy's latency limit was stated under the table until the fix of K2 removed it.
   * - K7
     - The aborted-header table of Interface Specification section 3.3 gave the flags of a closed
       record as "the flags of section 3.3", its own section.
     - Lesser
     - The row now reads frames, flags and counts from the closing record.
   * - K8
     - Found by the full-length rate run of a942fb1, not by the reading above. Before the DSP
       domain's first reset its strobes hold their configuration value, which the simulation starts
       at random. A stray opening record in the first dsp_clk cycle consumed sequence number 0 and
       entered the readout's reset records, so the first reset closed number 0 as aborted with no
       reset in the scenario, and the first integration carried number 1.
     - Lesser
     - The sequencer consumes a number only after a reset has been seen, and the readout's reset
       records take records only after the DSP domain's first reset (1e36800). The top-level
       scenarios now open number 0 first; the rate run of the release record covers the full size.
   * - K9
     - The readout moved the number under which it files count words, and its reset records, only
       while no abort limit waited for its crossing. With sys_clk stopped across two DSP resets, the
       second limit waits behind the first, which has not been acknowledged, and the integrations
       opened after the second reset reach neither. Their count words go into the slot of the
       number held, their descriptors read stale words of their own slots, and a DSP reset after
       the limit has crossed closes the last of them with zero fields instead of its opening
       record. In a copy of the readout count testbench with two integrations between the resets
       and three after, integration 5 closed as overrun with the counts of integration 1. A sys
       reset does not hold the crossing, which lies in the power-up domains, and one DSP reset
       with sys_clk stopped does not show the fault, because its limit is taken at once.
     - Serious
     - The count table's slot and the reset records follow every opening and closing record, and
       the limit crosses from a snapshot of the limit and both records taken at the reset edge
       (Specification, sections 4.5 and 5.2, rule 5). The same copy then passed 48 runs: sys_clk
       stopped for one to six integrations after a first reset, none to four after a second one
       within the outage, with and without a third reset once sys_clk had run for 1,500 dsp_clk
       cycles. Cover: readout count testbench (make sim-counts-second-reset), group second_reset,
       whose integrations opened after the second reset close with their own counts, while the
       group fails on K10.
   * - K10
     - Found by the readout count testbench's outage cases, written apart from the fixes of K2 and
       K9. The readout keeps the records and reset-store counts of one DSP reset. A second DSP
       reset before they have crossed to sys_clk, about 2 us while sys_clk runs and for as long
       as it is stopped, replaces them, so an integration that closed before the first
       reset, and is not a record of the second, closes aborted with zero frames, flags and counts
       instead of those of its closing record, against the second row of the aborted-header table
       read for each reset. make sim-counts-second-reset fails 10 of its 12 cases so. With sys_clk
       stopped before two DSP resets 1,000 cycles apart, for example, integration 1 closed with
       zero fields instead of frames 123 and its opening record's time stamp.
     - Lesser
     - Not fixed in release 1.1, where the target was a known miss. Fixed by the count path of
       section 8: the DSP reset is held until the packetizer has walked the records of that reset,
       so later resets merge into it. make sim-counts-second-reset (20 cases) passes and has left
       the known misses.


8 Review of the count path in block RAM
---------------------------------------

The plan that keeps the count totals in block RAM was read once against the built specification
and readout (cases Q1 to Q5, before the design), and the design that followed was read again by a
reviewer who had no part in it, who worked cases step by step and synthesized and placed an extract
of the sequencer part (cases C1 to C5). The design was changed as each fix says before or while its
RTL was written. Q5 belongs to the host software and its virtual devices.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - Case
     - Failing case
     - Severity
     - Fix and cover
   * - Q1
     - A count table read by the packetizer from a sys_clk port while the header leaves: in an
       overrun at LOG2_BINS 6 and N = 4 the readout FIFO drains 20 to 25 integrations behind, so a
       slot is rewritten before its overrun header reads it.
     - Serious
     - The read engine reads the closed slot into the descriptor when the integration's readout
       begins, and the words cross in the readout FIFO and wait in the packetizer's header memory,
       both block RAM. Cover: readout count testbench, group slot_reuse (45 overrun headers with
       slots reused), and its planted faults with the engine's count slot taken modulo 4 and the
       table slot modulo 4, each caught (make sim-counts-plants); Murphi readout model with a
       planted shared slot caught.
   * - Q2
     - A read-modify-write pass through an 18-bit true dual-port port takes about 69 cycles against
       64-cycle frames.
     - Serious
     - A 36-bit pseudo dual-port table, one read and one write a cycle, 15 reads a frame pass in a
       16-cycle window, checked at elaboration. Cover: integration count testbench (every table write
       checked for its field and time, last write at most 17 cycles after the window end) and its
       planted pass at two cycles a field, caught.
   * - Q3
     - A slot closed, and an abort limit taken, while the last pass still writes, so an aborted
       header reads frames with the last frame and counts without it.
     - Serious
     - The closing record follows the last write of the closing pass, and the limit is taken only
       with no pass in flight. Cover: readout count testbench (limit never taken with a pass in
       flight, DSP resets inside window and frame passes) and two planted faults (the limit without
       the wait, the close before the last write), each caught; Murphi readout model with the slot
       closed before the pass ends, caught.
   * - Q4
     - Reset records cut to sequence numbers lose the opening fields of the aborted headers.
     - Serious
     - Reset records keep the fields of release 1.0, and the DSP reset is held until their walk is
       acknowledged. Cover: readout count testbench, groups edges and second_reset.
   * - Q5
     - The update tool has nothing to update on the spectrometer top alone.
     - Lesser
     - A second virtual device on the boot testbench's tops with the flash model. Cover: make
       vdev-test, case update.
   * - C1
     - The reset hold set from the reset edge came after a three-stage synchronizer's release for a
       DSP reset request shorter than one dsp_clk cycle, so one request gave two DSP reset edges and
       two limits.
     - Serious
     - The DSP reset synchronizer has five stages, so records_hold, set three or four cycles after
       the assertion, always comes first. Cover: readout count testbench, sub-cycle resets (one edge
       each); with three stages the bench flags two edges.
   * - C2
     - The budget of the count path was not written before the design, and an extract of the
       sequencer part alone placed at about the LUT bar.
     - Serious
     - The budget was written part by part before the RTL (run record "Cost of the saturation and
       flag counts, units alone", section 7). It misses the LUT bar, which stays a known miss.
   * - C3
     - The table read into the adder through the block RAM's clock-to-output misses the 167 MHz
       unit aim (148.5 MHz in the extract), and the output-register rewrite leaves 36-bit pseudo
       dual-port memories as mapped.
     - Lesser
     - The read is registered again in fabric before the adder. Cover: sequencer alone, out of
       context.
   * - C4
     - Without no_rw_check Yosys adds collision logic to the table (+34 LUT4, +33 FF).
     - Lesser
     - The table carries no_rw_check; reads and writes of a pass never meet one address.
   * - C5
     - The DSP reset now lasts as long as the walk of aborted headers, and without limit while
       sys_clk is stopped or the sys reset is held, against the 1.3 to 1.6 us of the RESETS text.
     - Lesser
     - Stated in the Interface Specification, section 5.1, and the Clock and Reset Plan.
       Testbenches take the release from dsp_rst.
