# Effort of the place-and-route steps, held fixed so that runs repeat.
# Port buffers are kept through setup repair, which otherwise takes out the
# scan inputs' buffers that sign-off asks for at every port.
proc hook_after_load {} {
  set_effort normal
  set_opt_config -keep_port_buffers 1
}
