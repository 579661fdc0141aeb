# timing-driven global placement keeps the buffers of its repair, which have no supply connections until
# the next global_connect, so the globally placed database gets one here
global_connect
