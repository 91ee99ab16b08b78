module dispur_pcs ();
  pcs_partition u_part0 ();
  missing_timing_view u_register ();
endmodule
