# REPAIR
# laypnr's repair buffers nets into and over hardened blocks against crosstalk, which no
# sign-off limit asks for. On the top's global routes that took 14,098 buffers in one
# call (RSZ-9972 counted 11,928 such nets), so the cures are turned off. The setting is
# kept in the database.
proc flow_tool_repair_settings {} {
  set_signoff_parts -noise_cures 0
}
