// Build-time settings shared by the branch, the LMS updater and the registers
package pimc_config;

  // Thresholds a branch, chosen from the first full-size synthesis
  localparam int THRESHOLDS = 3;

endpackage
