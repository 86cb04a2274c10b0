# Effort of the place-and-route steps, held fixed so that runs repeat.
proc hook_after_load {} {
  set_effort normal
}
