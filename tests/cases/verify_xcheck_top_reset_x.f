// ------------------------------------------------------------------
// verify_xcheck_top_reset_x.f
// Four-state run of the top with its render reset left unknown
// ------------------------------------------------------------------

// The render logic never sees a known reset, so px_ready must show X
+x_input=render_rst_n
