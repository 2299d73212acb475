// Sizes shared by the Dundee-PUR units.
package pur_pkg;

  localparam int NPEAK = 12;            // peak-list length, 12 to 16
  localparam int PEAK_W = 20;           // z, t, height
  localparam int RECORD_W = 40;

endpackage
