# The base revision adds nothing to the common configuration.
