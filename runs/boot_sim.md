# Boot testbench

## 1 Bench

The boot testbench (tb/boot, `make sim-boot`) puts the golden top (`ssb_golden_top`) and the production top
(`ssb_top`) on one board with one SPI flash model (tb/top/spi_flash_model.sv) and one RGMII host
(tb/top/rgmii_host.sv), both used unchanged. A configuration model stands in for the ECP5 master SPI
configuration logic. It reads the flash, decides which image a power-up or a PROGRAMN pulse loads, and gives
that image its clocks and the board's pins. The other image is held with its clocks stopped and its pins
disconnected. Every step is checked from the host over RGMII (DEVICE_ID, VERSION, IMAGE, STATUS, WATCHDOG,
SCRATCH and the flash block), and the bench's record of loads is checked beside it.

Both tops are built at POR_LOG2 10 and DELAY_CYCLES 5,000, and the production top also at LOG2_BINS 6,
N_MIN_FRAMES 4 and TICKS_PER_SECOND 12,500. The 10 MHz reference runs. The ADCs have no clocks, so the capture domains stay in reset. The two images are told
apart by VERSION (1.0 golden, 1.1 primary). The timers were treated as follows.

| Timer | Device value | Bench value | How |
|---|---|---|---|
| watchdog | 3,000,000,000 ctrl_clk cycles (60 s) | 15,000 cycles (300 us) | `WATCHDOG_CYCLES` of ssb_top |
| REBOOT, RESETS and expiry delay | 50,000 cycles (1 ms) | 5,000 cycles (100 us) | `DELAY_CYCLES` of both tops |
| keep-alive unit | 50,000 cycles (1 ms) | 500 cycles (10 us) | `KEEPALIVE_UNIT` of ssb_top |
| power-on reset, production | 2^20 cycles (21 ms) | 2^10 cycles | `POR_LOG2` of ssb_top |
| power-on reset, golden | 2^20 cycles | 2^10 cycles | `POR_LOG2` of ssb_golden_top |
| PROGRAMN low | 256 cycles | 256 cycles | not scaled |

The scaled delay still lets the answer to a REBOOT write reach the host first, which takes about 1 us here,
and it leaves the host several IMAGE polls between the watchdog's expiry and PROGRAMN.

The images are written at build time by tb/boot/boot_images.py into build/boot/images. Each is a scaled
image in the command order of the Project Trellis packer (`--spimode fast-read --freq 38.8 --bootaddr`):
preamble, SPI mode, CRC reset, VERIFY_ID, control register 0 with the multi-boot bit, frames of the
LFE5U-85F's 142 bytes each with its CRC-16 and a dummy byte, USERCODE with CRC-16, and DONE. Two frames are
kept instead of 13,294, so an image is three 128-byte pages, and a later build of the primary has three
frames and five pages. The stand-in CRAM holds the BOOTADDR word
(address bits 23:16) in byte 0 of frame 0, and the USERCODE names the top that the image holds.

| Image | Bytes | BOOTADDR | USERCODE | Content |
|---|---|---|---|---|
| golden | 379 | 0x300000 | "GLD1" | golden top |
| primary | 379 | 0x000000 | "PRM1" | production top |
| primary_bad_crc | 379 | 0x000000 | "PRM1" | primary with one bit of frame 1 flipped after packing |
| primary_wrong_id | 379 | 0x000000 | "PRM1" | primary built for the LFE5U-45F (0x41112043), CRCs correct |
| primary_new | 524 | 0x000000 | "PRM1" | a later build of the primary, one frame longer |
| jump | 58 | | | preamble, control register write, JUMP to 0x000000 (fast-read), at 0xFFFF00 |

At commissioning the bench places the golden image at 0x000000 and the jump command in the last 256 bytes
of the jump sector, the contents that the specification has written through JTAG.

## 2 Configuration model

The rules below are those of the Spectrometer Specification, sections 8.2 to 8.5.

| Rule | Model |
|---|---|
| power-up | reads the image at 0x000000 |
| PROGRAMN pulse | reads the image at the BOOTADDR of the image that was running, as read from that image's bitstream |
| image configures | preamble found, VERIFY_ID equal to the LFE5U-85F (0x41113043), every CRC-16 equal, DONE reached with no unknown command |
| image fails (CRC error, wrong ID, erased or half-written region) | the jump command in the last 256 bytes of the flash is followed and its target loaded |
| other branch of section 8.5 (`+fallback=none`) | the device stays unconfigured until the next power-up, which reads 0x000000 |

Where the specification is silent the model follows the assumptions below. They are the bench's own and
have not been confirmed on a device.

1. A PROGRAMN low level is taken once it has lasted 1 us. The running image is then cleared, which releases
   the pin. The pins are released while the transmit clock is low, so a frame in flight is cut without a
   receive error, and the host accepts cut frames until 2 us after the next load. A shorter pulse is
   rejected and fails the run. The 256-cycle pulse is therefore seen for its
   first microsecond only. The system unit testbench measures its length (read in tb/system/tb_system.sv,
   not run here).
2. Reading costs 8 bits a byte at 38.8 MHz (206 ns a byte) from the first byte, plus 5 us of initialization.
   The flash array is read directly, not by SPI cycles, and a program or erase still running in the flash is
   ignored.
3. The preamble must appear in the first 512 bytes, which covers the .bit comment header and the 256 bytes of
   0xFF that Diamond and ecpmulti place in front of an image. A stream with more than 1,024 dummy bytes in a
   row, or without DONE within 3 MiB, fails.
4. The CRC is that of the Project Trellis reader: polynomial 0x8005, zero start, flushed with 16 zero bits
   before each check, dummy opcodes outside it, the dummy byte after a frame inside the next frame's CRC,
   and a reset at every check and at LSC_RESET_CRC.
5. Without the multi-boot bit in control register 0 a PROGRAMN pulse reloads from 0x000000.
6. One jump is followed. A jump target that fails to configure leaves the device unconfigured.
7. Global set/reset is not modelled beyond this: a loaded image's power-on reset is restarted with a rising
   edge, and the pins are given to the image once its power-on reset holds the control and sys domains and
   four sys_clk cycles have passed, so that the output cells have been clocked with the transmitter in
   reset. Registers that no reset reaches, the coefficient RAM contents and the other memories keep what
   they held at the image's previous load.

## 3 Scenarios

Each scenario starts at power-up from the commissioned flash. The table gives what the host does and sees.

| Run | Steps | Checks |
|---|---|---|
| power_up | power-up; confirm key and REBOOT 0x12345678 in golden; erase at 0x000000 and 0x2F0000, program at 0x000000 and 0x2FFF80, erase at 0xFF0000, program at 0xFFFF00; erase at 0x300000; REBOOT with the primary region erased | golden answers (VERSION 1.0, IMAGE 1, WATCHDOG 0, STATUS golden bits); the confirm key and the wrong REBOOT value answered status 2, no PROGRAMN a reboot delay and 20 us later, golden unchanged (IMAGE 1, lamp 1 dark); the six writes answered status 2 by the flash updater, none reaches the flash, golden image and jump command unchanged, the host reads the first 128 golden bytes back unchanged; the primary erase reaches the flash; the erased region fails ("no preamble") and golden answers again through the jump sector |
| update | erase, program and read back the primary image through the flash block; REBOOT; wrong WATCHDOG value; no confirm key, IMAGE polled every 20 us; after the first status 2 the confirm key, REBOOT and a DEVICE_ID read | read-back equal; PROGRAMN 100 us after the REBOOT acknowledge; the primary answers (VERSION 1.1, IMAGE 4, WATCHDOG counting down from at most 15,000); the wrong value answered status 2; from the expiry IMAGE, the confirm key, REBOOT and DEVICE_ID are answered status 2, all before PROGRAMN; the primary goes silent and golden answers again; PROGRAMN came 420.5 us after the load (watchdog, power-on reset and reboot delay, so the refused REBOOT did not restart the delay) and at most 100 us after the first status 2 |
| confirm | REBOOT into a commissioned primary; CONFIRM; SCRATCH written; control reset (RESETS bit 8); wait of the reboot delay and 100 us, and past the watchdog time; CONFIRM again; REBOOT | IMAGE 2, WATCHDOG 0 and lamp 1 lit after CONFIRM; SCRATCH reads 0 after the control reset, the image is still confirmed past its watchdog time, no PROGRAMN; second CONFIRM status 0; REBOOT from the primary returns to golden |
| bad_image | update with the bad-CRC image; REBOOT; update with the wrong-ID image; REBOOT | read-back equal both times, so the updater and the host's read-back cannot refuse them; configuration fails ("CRC error in frame 1", "VERIFY_ID 41112043 is not the LFE5U-85F") and golden answers after each REBOOT through the jump sector |
| truncated | update stopped after its first page; REBOOT anyway | read-back finds 231 of 379 bytes different (the host's step 2 refuses the image); configuration fails ("CRC error in frame 0"), golden answers through the jump sector |
| no_jump | `+fallback=none`, bad-CRC primary commissioned; REBOOT; power cycle | the device goes silent and stays so for 400 us; after the power cycle golden answers |
| power_cut | first primary commissioned with its record; record and image erase, two of the new image's five pages programmed, power removed while the third programs (64 of its 128 bytes kept); power-up; REBOOT; program of the third page; record and image erase and all five pages programmed, power removed while the record programs (magic and length kept); power-up; REBOOT; complete update with read-back; REBOOT | check result 1 at the first power-up; after each cut golden answers with FLASH_CHECK result 2, bit 8 clear and FLASH_CRC 0, and REBOOT is answered status 2 with no PROGRAMN a reboot delay and 20 us later; the program without a new record erase is answered status 2 and does not reach the flash; the complete update checks valid with FLASH_CRC equal to its CRC-32, and REBOOT loads the primary from 0x300000, which holds the new image |
| keepalive | golden: KEEPALIVE and ALIVE_LEFT read, KEEPALIVE 10 written; REBOOT and CONFIRM; 200 us without requests; KEEPALIVE 10 (100 us) written; FLASH_STATUS and ALIVE_LEFT read in turn every 60 us for 500 us; SCRATCH written, then only the network block's REQUESTS read every 20 us, with one DEVICE_ID read between the keep-alive time and PROGRAMN | golden reads 0 and refuses the write with status 2; after CONFIRM KEEPALIVE and ALIVE_LEFT read 0 and the image stays through the quiet time; IMAGE 0xA once enabled; every ALIVE_LEFT read lies between the bounds that the send and answer times of it and of the request before it give; no PROGRAMN while requests come; DEVICE_ID answered status 2; PROGRAMN falls between the SCRATCH write's send and answer times plus the keep-alive time, the delay and 2 cycles; golden answers after |
| small_flash | the flash model answers JEDEC ID 0xEF4017 and wraps at 8 MiB; golden, jump and a primary with a valid record placed; power-up; erase and program of the record sector, the image, user data and 0x800000 (0x000000 in the part); check; REBOOT | FLASH_ID 0xEF4017, FLASH_CHECK result 5 with bits 8 and 9 clear, FLASH_CRC 0; every program and erase answered status 2, none reaches the flash, golden and primary unchanged; the check ends with result 5; REBOOT answered status 2, no PROGRAMN |
| control_reset_busy | the flash's erase time set to 200 us; erase of the user data sector 0x600000, then RESETS bit 8; FLASH_STATUS polled every 5 us from 110 us after the acknowledge | the erase still runs in the flash at the control reset's release; no poll reads bit 0 clear while the flash is still busy at its answer, and at least one reads it set while the flash is busy; bit 0 then clears with bit 1 clear, the sector was erased once, and the start-up's check gives result 2 |
| reboot_busy | primary commissioned, a byte placed at 0x600000, the flash's erase time set to 200 us; erase of the user data sector 0x600000 and REBOOT at once; the erase waited out; REBOOT | the REBOOT answered status 2 while FLASH_STATUS bit 0 still reads 1; no PROGRAMN a reboot delay and 20 us later, nor a reboot delay after the erase has ended, and golden answers both times; one erase reached the flash and the byte reads 0xFF; the REBOOT after the erase loads the primary (VERSION 1.1, IMAGE 4) |

The bad-CRC, wrong-ID and truncated images are therefore refused by the device's configuration logic at
load, with the dual boot fallback through the jump sector returning to golden (Spectrometer Specification,
section 8.4, step 6). The flash updater does not check images, and the host's read-back (step 2) refuses
only the truncated update. Golden region and jump sector writes are refused by the flash updater. A REBOOT
written while a flash command runs is refused, so the device never configures from a busy flash (Interface
Specification, section 5.1).

## 4 CI run

`make sim-boot SIM_BOOT=build/boottest/boot SIM_BOOT_JOBS=3`, RTL of the working tree on top of commit 8c10361
with the uncommitted changes of other tasks present (the flash-busy and expiry rules of the system block,
and `DELAY_CYCLES` and `POR_LOG2` on both tops), on this 15-core machine under a load average near 20. The
runner printed

    PASS  image format against ecpunpack             20.8 s (exit -)
    PASS  bad_image                                  26.9 s (exit 0)
    PASS  confirm                                    20.0 s (exit 0)
    PASS  update                                     18.1 s (exit 0)
    PASS  planted: configuration ignores the CRC     10.3 s (exit 1)
    PASS  truncated                                  16.6 s (exit 0)
    PASS  power_up                                    8.2 s (exit 0)
    PASS  no_jump                                     6.6 s (exit 0)
    PASS  reboot_busy                                 8.7 s (exit 0)
    run_boot: 9 checks in 48 s of wall time, 3 jobs
    9 passed, 0 failed

The simulated time and the loads of each run are listed below. With the reboot delay and the golden
power-on reset scaled, the runs simulate 8.8 ms in all, where the 1 ms delay needed 16.8 ms for one
scenario fewer.

| Run | Simulated | Loads seen |
|---|---|---|
| power_up | 767 us | golden, golden (fallback) |
| update | 1,575 us | golden, primary, golden (watchdog) |
| confirm | 904 us | golden, primary, golden (REBOOT) |
| bad_image | 2,098 us | golden, golden (fallback), golden (fallback) |
| truncated | 890 us | golden, golden (fallback) |
| no_jump | 798 us | golden, none, golden (power-up) |
| reboot_busy | 703 us | golden, primary |
| planted | 1,061 us | golden, primary |

The Verilator build before the run took about 3 min 20 s with three jobs (the whole make less the runner's
48 s), and the whole `make sim-boot` with its build 4 min 12 s. The reference-absent variant
(`+reference_absent`) was not run again with this RTL. The watchdog line of the update run was

    1574.650 us: watchdog PROGRAMN 420.5 us after the primary was loaded, 78.3 us after the first status 2

## 5 Checks of the checks

The image format check runs ecpunpack (Project Trellis) on the scenario images. The golden and primary
images parse to DONE with their USERCODE, and the bad-CRC image is refused with the CRC that the bench's
model also computes:

    primary_bad_crc.hex, 379 bytes: ecpunpack exit 1, ... crc fail, calculated 0xb93d but expecting 0x46db [at 0x15c]
    1019.750 us: configuration from 300000 failed (PROGRAMN from the golden): CRC error in frame 1 at 30015a: read 46db, computed b93d

The generator's table CRC is checked against the CRC-16/BUYPASS check value (0xFEE8) at every build. It first
reset its CRC before inserting it, where the packer resets after; ecpunpack refused the second frame of such
an image, and the generator was fixed.

The planted fault `+plant=crc_ignored` makes the configuration model load an image whatever its CRC. Every
`make sim-boot` runs bad_image with it and requires the run to fail, which it does at the first check:

    1061.150 us: host ERROR: REBOOT into the bad-CRC image, golden VERSION: register 0004 reads 00010001, expected 00010000

On an earlier build, with the 1 ms delay, run as an ordinary scenario (`run_boot.py --plusargs
+plant=crc_ignored bad_image`, the same binary), it failed with 7 errors, the first of them the one above, and the runner printed `1 passed, 1 failed` and
exited with status 1. The same run through `make sim-boot SIM_BOOT_PLUSARGS=+plant=crc_ignored
SIM_BOOT_RUNS=bad_image`, on a build before the last checks were added to power_up and update, ended with
make exit status 2.

The checks of the reboot rules were run against planted RTL faults. A scratch copy of rtl/ had
system_registers.sv and flash_updater.sv changed so that a `+mutant=N` plusarg selects one fault, and the
bench was built from it with `SIM_BOOT_RTL_DIR`. With no plusarg the copy behaves as the RTL and
update, power_up and reboot_busy passed. Each fault made its scenario fail, the first error as listed.

| Fault | Run | Errors | First error |
|---|---|---|---|
| REBOOT key taken while the updater is busy | reboot_busy | 11 | `REBOOT during an erase of user data answered 0, expected 2` |
| FLASH_STATUS bit 0 only in the cycle a command starts | reboot_busy | 23 | the same, then `the erase ended before the REBOOT was answered` |
| refused REBOOT kept and carried out once the updater is idle | reboot_busy | 10 | `PROGRAMN after the erase ended, from the refused REBOOT` |
| REBOOT key always refused | reboot_busy | 7 | `write of 5245424f at 0018: status 2` |
| every command ends with FLASH_STATUS bit 1 set | reboot_busy | 1 | `the erase of user data ended with an error` |
| erase sent with opcode 0xD9 | reboot_busy | 1 | `erase of user data: 0 erases reached the flash, first byte 5a` |
| block not closed at the expiry | update | 6 | `IMAGE polled past the watchdog time: status 0 and IMAGE 00000000, expected status 2 from the expiry` |
| PROGRAMN at the expiry, without the delay | update | 11 | the same with IMAGE 00000001, then `PROGRAMN fell before the answers to the requests after the expiry` |
| every request after the expiry restarts the delay | update | 14 | `the expired primary still answers 3 ms after its expiry` |
| golden image takes the confirm key | power_up | 1 | `confirm key written to the golden image answered 0, expected 2` |
| REBOOT takes any value | power_up | 3 | `REBOOT of another value answered 0`, then `PROGRAMN after the confirm key or a wrong REBOOT value` |

The faults that keep the block open or fire PROGRAMN at the expiry also failed the timing checks of the update
run (`watchdog PROGRAMN 465.7 us after the load, expected 400.0 to 421.8 us` and `PROGRAMN 103.5 us after
the host's first status 2, longer than the reboot delay`).

## 6 Findings

No RTL defect was found. The observations below are for the known issues.

* The watchdog counts from the end of the power-on reset, 2^20 cycles (21 ms) after configuration at full
  size, so the host has 60.021 s rather than 60 s. The bench allows the watchdog plus the power-on reset.
* rgmii_host leaves `enable_rise` without an initial value. Under random initialization a falling edge of
  the transmit clock at time 0 opens a one-byte frame, which the host later reports as an RGMII error. The
  boot bench avoids it by starting its transmit nets at 0. The passing tb_top runs of its run record show no
  such error.

## 7 Not covered

* Configuration is not simulated at the SPI level, and the flash's busy state during a load is ignored.
* Global set/reset is only approximated (section 2, assumption 7), so a fault that needs registers at their
  bitstream values after a re-load would not be seen.
* The 256-cycle PROGRAMN pulse is seen for its first microsecond only. A confirm key in the watchdog's last
  cycles is run in the system unit testbench only. Here the key is sent only after the expiry.
* The watchdog expiring while a flash command runs, and a flash command started after an accepted REBOOT,
  are run in the system unit testbench only. Both hold PROGRAMN until FLASH_STATUS bit 0 clears.
* Which fallback branch the device takes is unknown (Spectrometer Specification, section 8.5). Both are run,
  the jump branch in power_up, bad_image and truncated and the unconfigured branch in no_jump. Neither has
  been run on a device.
* The host does not hold the PHY in reset with `phy_reset_n`. Lamp 0, and lamps 2 and 3 of the primary
  image, are not checked.

## 8 Boot safety runs

Four runs were added for the update record, the keep-alive, the JEDEC capacity rule and the busy bit
across a control reset (Spectrometer Specification, section 8; Interface Specification, sections 5.1 and
5.7). Their steps and checks are in the table of section 3. The power cut is the bench's own model: once a
program has reached the flash and set its busy bit, the page's bytes past the kept ones are erased again, the
flash's busy bit and write enable latch are cleared, the running image is cleared without a PROGRAMN pulse,
and power returns 20 us later. The keep-alive unit is scaled to 500 ctrl_clk cycles, so a time of 10 is
100 us.

`make sim-boot` on commit 5a6ce0d with the new runs in the working tree, two jobs, on the shared machine
(load average 10 to 15), printed

    PASS  image format against ecpunpack             30.2 s (exit -)
    PASS  power_cut                                  63.2 s (exit 0)
    PASS  keepalive                                  26.5 s (exit 0)
    PASS  bad_image                                  55.2 s (exit 0)
    PASS  confirm                                    17.4 s (exit 0)
    PASS  update                                     33.0 s (exit 0)
    PASS  planted: configuration ignores the CRC     24.5 s (exit 1)
    PASS  truncated                                  16.7 s (exit 0)
    PASS  power_up                                   10.2 s (exit 0)
    PASS  no_jump                                    20.3 s (exit 0)
    PASS  reboot_busy                                16.1 s (exit 0)
    PASS  control_reset_busy                          6.2 s (exit 0)
    PASS  small_flash                                 7.2 s (exit 0)
    run_boot: 13 checks in 164 s of wall time, 2 jobs
    13 passed, 0 failed

The time of the target before and after the new runs, both measured on this machine under similar load, is
given below. The build time varies with the load more than with the bench.

| Tree | Checks | Runner wall time | make sim-boot with its build |
|---|---|---|---|
| 5a6ce0d | 9 | 109 s | 7 min 5 s |
| with the new runs | 13 | 164 s | 11 min 38 s |

The new runs simulate 4,098 us (power_cut), 1,753 us (keepalive), 324 us (small_flash) and 389 us
(control_reset_busy). Lines from their logs:

    1419.100 us: keep-alive held by 9 requests over 500.0 us, ALIVE_LEFT down to 4 of 10
    1752.550 us: keep-alive PROGRAMN 199.291 us after the last system block word was answered
     378.000 us: FLASH_STATUS bit 0 read set in 14 polls while the flash erased after the control reset

The new checks were run against planted RTL faults in scratch copies of rtl/, built with
`SIM_BOOT_RTL_DIR` and run with `run_boot.py` on the four new runs. One copy held the first four faults
below together, and a second copy the last fault alone. Each run failed on the fault of its own rules,
with the first error as listed, except for the start-up fault.

| Fault | Run | Errors | First error |
|---|---|---|---|
| image sectors writable without a record erase | power_cut | 2 | `program resumed after the power cut: FLASH_COMMAND 2 at 300100 answered 0, expected 2` |
| keep-alive expires one unit late | keepalive | 1 | `keep-alive PROGRAMN at 1630.491 us, expected 1619.140 to 1621.280 us` |
| capacity byte 0x17 accepted | small_flash | 12 | `8 MiB part: FLASH_CHECK 00000201, expected result 5 (flash not supported), bits 8 and 9 clear` |
| start-up ID read without the wait for the flash's busy bit | control_reset_busy | 0 | not caught, see below |
| status poll of step 1 ignores the busy bit for every command | control_reset_busy | 1 | `FLASH_STATUS bit 0 clear after a control reset while the flash erases` |

The start-up fault is not caught at this level because the golden image's start-up goes on to a check,
whose own step 1 waits for the busy bit, so FLASH_STATUS bit 0 stays set until the erase ends. The system
testbench's case "control reset during an erase" runs the updater without the start-up check and caught the
same fault (`FLASH_STATUS bit 0 cleared at 3863110000, the erase ends at 3882890000`), so the boot run
covers the golden image's path and the system case the production image's. With the step 1 fault, power_up and reboot_busy
still passed, since the wait after a command's own program or erase (step 4) holds the bit there.

The small_flash run with the 0x17 fault also showed the hazard of review finding C11: the refused-write
checks failed and `the golden or primary image changed in the flash`, because an erase at 0x800000 lands on
0x000000 of an 8 MiB part.

### System testbench cases of review findings S1, S10 and S11

The system testbench (`make sim-system`, part of `make sim-units2`) got cases for the capacity rule and for
the three findings' proposed fixes (design review, section 5). On the RTL of 5a6ce0d the S1, S10 and S11
cases fail, as they must until the fixes are in:

    PASS case JEDEC ID ef4018 (16 MiB) accepted (0 errors)
    PASS case JEDEC ID c22018 (16 MiB, another maker) accepted (0 errors)
    PASS case JEDEC ID ef4017 (8 MiB) refused (0 errors)
    FAIL case JEDEC ID ef4019 (32 MiB) refused (8 errors)
    FAIL case JEDEC ID ef4020 (4 GiB) refused (8 errors)
    PASS case JEDEC ID ff4018 (maker 0xFF) refused (0 errors)
    PASS case JEDEC ID 004018 (maker 0x00) refused (0 errors)
    FAIL case JEDEC ID read by command 4 after a supported start-up (4 errors)
    FAIL case JEDEC ID read by command 4 after an unsupported start-up (2 errors)
    FAIL case keep-alive times below 10 ms refused (6 errors)
    FAIL system: 28 errors in 6600 checks

A scratch copy of rtl/ with the capacity byte limited to 0x18, the rule taken from the start-up's ID read
only and KEEPALIVE times below 10 refused passed all 46 cases. The cases that pass on the current RTL were
run against single planted faults: with capacity byte 0x17 accepted the 8 MiB case failed (8 errors, first
`FLASH_CHECK 00000200, bit 9 expected 0`), and with maker 0xFF accepted the maker 0xFF case failed (8
errors). The existing keep-alive case now uses a time of 10 units, which the S11 limit allows.
