# ============================================================================
# sim_units.mk : self-checking unit testbenches in Verilator
# ============================================================================

SIM_UNITS      := $(BUILD)/sim_units
SIM_VECTORS    := $(SIM_UNITS)/vectors
SIM_GENERATE   := $(PYTHON) scripts/gen_unit_vectors.py
SIM_JOBS       ?= 0
SIM_VERILATOR  := verilator --binary --timing -j $(SIM_JOBS) --quiet --MAKEFLAGS -s -Wno-lint -Wno-style \
                  --x-assign unique --x-initial unique
SIM_RUN_FLAGS  := +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1

.PHONY: sim-units sim-units-full sim-fft sim-fft-full sim-combiner sim-science sim-calibration

sim-units: sim-fft sim-combiner sim-science sim-calibration sim-solver sim-solver-points ## every unit testbench at CI size

# Full size, outside CI
SIM_FULL_BENCHES := $(SIM_UNITS)/combiner_b10/Vtb_sideband_combiner \
                    $(SIM_UNITS)/science_b10/Vtb_science_correlator \
                    $(SIM_UNITS)/calibration_b10/Vtb_calibration

sim-units-full: sim-fft-full $(SIM_FULL_BENCHES) ## every unit testbench at LOG2_BINS 10 (outside CI)
	$(SIM_GENERATE) combiner --log2-bins 10 --out $(SIM_VECTORS)
	$(SIM_GENERATE) science --log2-bins 10 --out $(SIM_VECTORS)
	$(SIM_GENERATE) calibration --log2-bins 10 --out $(SIM_VECTORS)
	$(SIM_UNITS)/combiner_b10/Vtb_sideband_combiner $(SIM_RUN_FLAGS) +dsp=$(SIM_VECTORS)/combiner_unit_b10_dsp.hex \
	    +solver=$(SIM_VECTORS)/combiner_unit_b10_solver.hex +expected=$(SIM_VECTORS)/combiner_unit_b10_out.hex
	$(SIM_UNITS)/science_b10/Vtb_science_correlator $(SIM_RUN_FLAGS) \
	    +program=$(SIM_VECTORS)/science_unit_b10_in.hex +sums=$(SIM_VECTORS)/science_unit_b10_sums.hex
	$(SIM_UNITS)/calibration_b10/Vtb_calibration $(SIM_RUN_FLAGS) +dsp=$(SIM_VECTORS)/calibration_unit_b10_dsp.hex \
	    +solver=$(SIM_VECTORS)/calibration_unit_b10_solver.hex +sums=$(SIM_VECTORS)/calibration_unit_b10_sums.hex

# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------
SIM_FFT_SOURCES := rtl/common/ssb_pkg.sv rtl/fft/fft_pkg.sv rtl/common/pipelined_multiplier.sv \
                   $(filter-out rtl/fft/fft_pkg.sv,$(sort $(wildcard rtl/fft/*.sv))) \
                   tb/fft/tb_fft_real.sv
SIM_FFT_DEPENDS := $(SIM_FFT_SOURCES) rtl/fft/fft_twiddle_rom.svh

sim-fft: $(SIM_UNITS)/fft_b6/Vtb_fft_real $(SIM_UNITS)/fft_b8/Vtb_fft_real ## FFT at LOG2_BINS 6 and 8
	$(SIM_GENERATE) fft --log2-bins 6 --out tests/cases --check
	$(SIM_GENERATE) fft --log2-bins 8 --passes 2 --out $(SIM_VECTORS)
	$(SIM_UNITS)/fft_b6/Vtb_fft_real $(SIM_RUN_FLAGS) \
	    +stimulus=tests/cases/fft_unit_b6_in.hex +expected=tests/cases/fft_unit_b6_out.hex
	$(SIM_UNITS)/fft_b8/Vtb_fft_real $(SIM_RUN_FLAGS) \
	    +stimulus=$(SIM_VECTORS)/fft_unit_b8_in.hex +expected=$(SIM_VECTORS)/fft_unit_b8_out.hex

sim-fft-full: $(SIM_UNITS)/fft_b10/Vtb_fft_real ## FFT at full size, LOG2_BINS 10 (outside CI)
	$(SIM_GENERATE) fft --log2-bins 10 --passes 4 --out $(SIM_VECTORS)
	$(SIM_UNITS)/fft_b10/Vtb_fft_real $(SIM_RUN_FLAGS) \
	    +stimulus=$(SIM_VECTORS)/fft_unit_b10_in.hex +expected=$(SIM_VECTORS)/fft_unit_b10_out.hex

$(SIM_UNITS)/fft_b%/Vtb_fft_real: $(SIM_FFT_DEPENDS)
	mkdir -p $(@D)
	$(SIM_VERILATOR) -Irtl/fft -GLOG2_BINS=$* --top-module tb_fft_real \
	    -Mdir $(@D)/obj -o ../Vtb_fft_real $(SIM_FFT_SOURCES)

# ----------------------------------------------------------------------------
# Sideband combiner
# ----------------------------------------------------------------------------
SIM_COMBINER_SOURCES := rtl/common/ssb_pkg.sv rtl/common/pipelined_multiplier.sv \
                        rtl/combiner/coef_bank_ram.sv rtl/combiner/sideband_combiner.sv \
                        tb/combiner/tb_sideband_combiner.sv

sim-combiner: $(SIM_UNITS)/combiner_b6/Vtb_sideband_combiner $(SIM_UNITS)/combiner_b8/Vtb_sideband_combiner ## combiner at LOG2_BINS 6 and 8
	$(SIM_GENERATE) combiner --log2-bins 6 --out tests/cases --check
	$(SIM_GENERATE) combiner --log2-bins 8 --out $(SIM_VECTORS)
	$(SIM_UNITS)/combiner_b6/Vtb_sideband_combiner $(SIM_RUN_FLAGS) +dsp=tests/cases/combiner_unit_b6_dsp.hex \
	    +solver=tests/cases/combiner_unit_b6_solver.hex +expected=tests/cases/combiner_unit_b6_out.hex
	$(SIM_UNITS)/combiner_b8/Vtb_sideband_combiner $(SIM_RUN_FLAGS) +dsp=$(SIM_VECTORS)/combiner_unit_b8_dsp.hex \
	    +solver=$(SIM_VECTORS)/combiner_unit_b8_solver.hex +expected=$(SIM_VECTORS)/combiner_unit_b8_out.hex

$(SIM_UNITS)/combiner_b%/Vtb_sideband_combiner: $(SIM_COMBINER_SOURCES)
	mkdir -p $(@D)
	$(SIM_VERILATOR) -GLOG2_BINS=$* --top-module tb_sideband_combiner \
	    -Mdir $(@D)/obj -o ../Vtb_sideband_combiner $(SIM_COMBINER_SOURCES)

# ----------------------------------------------------------------------------
# Science correlator
# ----------------------------------------------------------------------------
# The long case is one integration of 1,220,703 frames of 16 bins, the
# longest the sequencer allows, with every product at 2 x 32767^2.
SIM_SCIENCE_SOURCES := rtl/common/ssb_pkg.sv rtl/common/pipelined_multiplier.sv \
                       rtl/correlator/spectrum_accumulator.sv rtl/correlator/science_correlator.sv \
                       tb/correlator/tb_science_correlator.sv
SIM_SCIENCE_LONG    := 1220703

sim-science: $(foreach bins,4 6 8,$(SIM_UNITS)/science_b$(bins)/Vtb_science_correlator) ## science correlator at LOG2_BINS 6 and 8, and the longest integration
	$(SIM_GENERATE) science --log2-bins 6 --out tests/cases --check
	$(SIM_GENERATE) science --log2-bins 8 --out $(SIM_VECTORS)
	$(SIM_GENERATE) science --log2-bins 4 --long $(SIM_SCIENCE_LONG) --out tests/cases --check
	$(SIM_UNITS)/science_b6/Vtb_science_correlator $(SIM_RUN_FLAGS) \
	    +program=tests/cases/science_unit_b6_in.hex +sums=tests/cases/science_unit_b6_sums.hex
	$(SIM_UNITS)/science_b8/Vtb_science_correlator $(SIM_RUN_FLAGS) \
	    +program=$(SIM_VECTORS)/science_unit_b8_in.hex +sums=$(SIM_VECTORS)/science_unit_b8_sums.hex
	$(SIM_UNITS)/science_b4/Vtb_science_correlator $(SIM_RUN_FLAGS) +long \
	    +program=tests/cases/science_unit_b4_long_in.hex +sums=tests/cases/science_unit_b4_long_sums.hex

$(SIM_UNITS)/science_b%/Vtb_science_correlator: $(SIM_SCIENCE_SOURCES)
	mkdir -p $(@D)
	$(SIM_VERILATOR) -GLOG2_BINS=$* --top-module tb_science_correlator \
	    -Mdir $(@D)/obj -o ../Vtb_science_correlator $(SIM_SCIENCE_SOURCES)

# ----------------------------------------------------------------------------
# Calibration correlators and window reader
# ----------------------------------------------------------------------------
SIM_CALIBRATION_SOURCES := rtl/common/ssb_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
                           rtl/common/cdc_word.sv rtl/common/pipelined_multiplier.sv \
                           rtl/correlator/spectrum_accumulator.sv rtl/correlator/calibration_correlator.sv \
                           rtl/correlator/calibration_window_reader.sv tb/correlator/tb_calibration.sv

sim-calibration: $(SIM_UNITS)/calibration_b6/Vtb_calibration $(SIM_UNITS)/calibration_b8/Vtb_calibration ## calibration correlators and window reader at LOG2_BINS 6 and 8
	$(SIM_GENERATE) calibration --log2-bins 6 --out tests/cases --check
	$(SIM_GENERATE) calibration --log2-bins 8 --out $(SIM_VECTORS)
	$(SIM_UNITS)/calibration_b6/Vtb_calibration $(SIM_RUN_FLAGS) +dsp=tests/cases/calibration_unit_b6_dsp.hex \
	    +solver=tests/cases/calibration_unit_b6_solver.hex +sums=tests/cases/calibration_unit_b6_sums.hex
	$(SIM_UNITS)/calibration_b8/Vtb_calibration $(SIM_RUN_FLAGS) +dsp=$(SIM_VECTORS)/calibration_unit_b8_dsp.hex \
	    +solver=$(SIM_VECTORS)/calibration_unit_b8_solver.hex +sums=$(SIM_VECTORS)/calibration_unit_b8_sums.hex

$(SIM_UNITS)/calibration_b%/Vtb_calibration: $(SIM_CALIBRATION_SOURCES)
	mkdir -p $(@D)
	$(SIM_VERILATOR) -GLOG2_BINS=$* --top-module tb_calibration \
	    -Mdir $(@D)/obj -o ../Vtb_calibration $(SIM_CALIBRATION_SOURCES)
