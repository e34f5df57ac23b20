# Clock to output of the ingress register of event bit 20, a bin bit that
# changes with almost every event, stretched to 8 ns, past the core period of
# either level, under any instance prefix
/(INSTANCE \([a-z_]*\\\.\)*u_ingress\\\.port_data\\\[20\\\]\\\$_DFF_P_)/,/(TIMINGCHECK/s/(IOPATH CLK Q ([0-9.:]*) ([0-9.:]*))/(IOPATH CLK Q (8.0000::8.0000) (8.0000::8.0000))/
