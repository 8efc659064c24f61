#!/usr/bin/env bash
# ============================================================================
# murphi_selftest.sh : plant known bugs in copies of the Murphi models
# ============================================================================
# usage: murphi_selftest.sh OUTDIR
set -uo pipefail

# One verifier thread keeps the search order, and so the error found, fixed.
export MODEL_THREADS=1

here=$(cd "$(dirname "$0")/.." && pwd)
outdir=$1
failed=0
mkdir -p "$outdir"

# Edit a copy, which must differ, and require the named error
plant() {
  local name=$1 model=$2 edit=$3 expect=$4
  local copy=$outdir/$name.m
  sed -e "$edit" "$here/formal/murphi/$model" > "$copy"
  if cmp -s "$copy" "$here/formal/murphi/$model"; then
    echo "FAIL $name: the edit did not change $model"
    failed=1
    return
  fi
  "$here/scripts/murphi_run.sh" "$copy" "$outdir" "$expect" || failed=1
}

# Coefficient banks
plant take_while_pending messages.m \
  's/isundefined(owner) \& !pending \& in_flight/isundefined(owner) \& in_flight/' \
  'invariant "pending bank holds its set" failed'
plant take_with_frames_in_flight messages.m \
  's/ \& in_flight(1 - active) = 0 then/ then/' \
  'invariant "owned bank is idle, drained and not pending" failed'
plant dsp_reset_clears_active messages.m \
  '/^rule "DSP reset"/,/^end;/ s/^  position := 0;/  position := 0; active := 0;/' \
  'invariant "active bank holds its set" failed'
plant host_write_without_grant messages.m \
  '/  case WRITE:/,/  case READY:/ s/    if host_owns() then/    if true then/' \
  'invariant "pending bank holds its set" failed'

# Science banks and readout
plant no_overrun_at_boundary messages_readout.m \
  's/^      if parity(read_seq) = parity(current) \& isundefined(read_ending) then/      if false then/' \
  'first-frame write into a bank being read'
plant sys_reset_keeps_sending messages_readout.m \
  '/^rule "sys reset"/,/^end;/ { /read_ending := ABORTED;/d; }' \
  'readout record out of order'
plant release_before_walk messages_readout.m \
  's/^  held \& !limit_wait \& isundefined(abort_until)$/  held \& !limit_wait/' \
  'reset record counts are not those of its own integration'
plant count_slot_shared messages_readout.m \
  's/^  return s % SLOTS;/  return s % 1;/' \
  'count words read before the last pass or after the slot was reused'
plant slot_closed_before_pass_ends messages_readout.m \
  's/^  held \& limit_wait \& !pass_busy$/  held \& limit_wait/; s/^  if pass_last \& !held then$/  if false then/; s/^  pass_last := position = FRAMES - 1;$/  pass_last := position = FRAMES - 1; if pass_last then record_last := true; end;/' \
  'reset record counts are not those of its own integration'

# Register service
plant replay_any_other_seq messages_register.m \
  's/^    elsif s = next_seq(last_seq) then/    elsif s != last_seq then/' \
  'invariant "no request executed twice" failed'
plant sys_reset_clears_kept_response messages_register.m \
  '/^rule "quiet"/i rule "sys reset" !quiet ==> begin undefine last_seq; undefine last_status; end;' \
  'invariant "no request executed twice" failed'
plant timeout_keeps_request messages_register.m \
  '/^rule "bus timeout"/,/^end;/ { /crossing_request := false;/d; }' \
  'remote target takes a request nobody waits for'
plant sync_answered_while_busy messages_register.m \
  's/^        send_sync_answer(BUSY);/        send_sync_answer(OK);/' \
  'acknowledged request not executed exactly once'

# Pipelines
plant bins_not_above_depth pipeline.m \
  's/^  BINS   : 3; /  BINS   : 2; /' \
  'accumulator read meets an in-flight write'
plant write_bank_from_read_stage pipeline.m \
  's/sums\[w.acc\]\[w.bin\] := w.sum;/sums[bin_in.acc][w.bin] := w.sum;/' \
  'readout sum differs from the reference sum'
plant combiner_reads_active_bank pipeline.m \
  's/^      coef_bank := bin_in.coef;/      coef_bank := active;/' \
  'swap splits a frame'

exit $failed
