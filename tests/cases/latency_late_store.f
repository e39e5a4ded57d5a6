// The latency probes see each storage two core cycles late
+store_delay=2
