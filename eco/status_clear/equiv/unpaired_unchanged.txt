u_config.readback_value
