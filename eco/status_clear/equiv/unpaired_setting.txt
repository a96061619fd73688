u_config.readback_value
u_config.dropped_count
u_config.link_drops_count
u_config.rejected_count
u_config.discarded_count
u_config.link_drops_sum
u_config.queue
u_config.reply_entry
u_config.reply_value
reply_value
u_config.g_queue[0].stored
u_config.g_queue[1].stored
u_config.g_queue[2].stored
u_config.g_queue[3].stored
u_config.g_queue[4].stored
u_config.g_queue[5].stored
u_config.g_queue[6].stored
u_config.g_queue[7].stored
u_config.g_queue[8].stored
u_config.g_queue[9].stored
u_config.g_queue[10].stored
u_config.g_queue[11].stored
u_config.g_queue[12].stored
u_config.g_queue[13].stored
u_config.g_queue[14].stored
u_config.g_queue[15].stored
u_config.reply_address
reply_address
