# Bank tile options of laypnr

# Bound the skew of the tree, which laypnr would otherwise spend on timing
set cts_options {-max_skew 25}

# Keep the port buffers through later repairs, since sign-off wants a buffer at every port
set opt_config {-keep_port_buffers 1}
