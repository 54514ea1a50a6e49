// Write events of the bank macros, read by the testbench
package cerise_ram_probe_pkg;

  typedef struct {
    longint unsigned cycle_time;
    string           instance_path;
    int unsigned     address;
    logic [63:0]     data;
  } ram_write_t;

  ram_write_t writes[$];

endpackage
