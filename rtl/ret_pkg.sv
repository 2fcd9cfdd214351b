// Design constants

package ret_pkg;

  // Run search reach in pixels each way, set from the first synthesis (24 to 48)
  localparam int REACH = 48;

endpackage
