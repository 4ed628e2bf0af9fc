// ------------------------------------------------------------------
// verify_xcheck_reset_x.f
// Four-state run with the reset input left unknown
// ------------------------------------------------------------------

// The logic never sees a known reset, so its handshakes must show X
+x_input=rst_sync_n
