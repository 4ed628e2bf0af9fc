# ------------------------------------------------------------------
# mutant_13.sed
# Render update request cleared after the reset
# ------------------------------------------------------------------

# rtl/top/idw_config_render.sv: out of reset, request_q loads 0 on every
# edge, whether or not an update was applied
/^      enable_q   <= enable_next;$/a\
      request_q  <= 1'b0;
