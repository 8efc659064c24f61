// ============================================================================
// vdev_boot.svh : tb_boot scenario of the virtual update device
// ============================================================================

// A commissioned board, golden image and jump only, powered up once. The
// configuration model then follows PROGRAMN until the bridge is told to quit.
task automatic scenario_serve();
  commission(1'b0, 1'b0);
  fork power_up(); join_none
  event_line("serve");
  wait (bridge.quit);
endtask

`BOOT_SCENARIO("serve", scenario_serve())
