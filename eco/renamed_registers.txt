saturation_count[*]          u_saturation_counter.count[*]
u_drain.codebook_waits[*]    u_drain.u_wait_counter.count[*]
