// Macros of the planned floorplan for the overfull bin case

module hcu ();
  fakeregfile_128x64 \u_psum_buffer.g_macro[0].u_sram.u_macro  ();
  fakeregfile_128x64 \u_psum_buffer.g_macro[1].u_sram.u_macro  ();
  fakeregfile_128x64 \u_psum_buffer.g_macro[2].u_sram.u_macro  ();
  fakeregfile_128x64 \u_psum_buffer.g_macro[3].u_sram.u_macro  ();
  fakeregfile_128x64 \u_psum_buffer.g_macro[4].u_sram.u_macro  ();
  fakeregfile_128x64 \u_psum_buffer.g_macro[5].u_sram.u_macro  ();
  fakeregfile_128x64 \u_psum_buffer.g_macro[6].u_sram.u_macro  ();
  fakeregfile_128x64 \u_psum_buffer.g_macro[7].u_sram.u_macro  ();
endmodule
