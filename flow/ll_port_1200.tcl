# Layout settings of the speed grade ll_port_1200, over the common ones
