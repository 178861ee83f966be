package sram_fault_pkg;
  string stuck_path  = "";   // suffix of the model instance's %m path; "" = no fault
  int    stuck_word  = 0;
  int    stuck_bit   = 0;
  bit    stuck_value = 0;
endpackage
