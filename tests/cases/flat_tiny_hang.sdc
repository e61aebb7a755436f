# Stalls the session for a minute, so that the time-out has to stop it.
after 60000
create_clock -name clk -period 10.0 [get_ports clk]
