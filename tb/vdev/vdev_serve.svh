// ============================================================================
// vdev_serve.svh : tb_top scenario of the virtual spectrometer
// ============================================================================

// The device runs until the bridge is told to quit. +saturateN=PERIOD lays
// full-scale codes over input N, as in the count scenarios.
task automatic scenario_serve();
  int period;
  if ($value$plusargs("saturate0=%d", period)) saturate_input(0, period);
  if ($value$plusargs("saturate1=%d", period)) saturate_input(1, period);
  if ($value$plusargs("saturate2=%d", period)) saturate_input(2, period);
  if ($value$plusargs("saturate3=%d", period)) saturate_input(3, period);
  event_line("serve");
  wait (bridge.quit);
endtask

`SCENARIO("serve", scenario_serve())
