# Functional mode, read after prach_func.sdc: the bounds on the fall of m_axis_rep_tvalid after
# rst_n (Kelantan-PRACH interface description, section Resets). The layout meets them in the
# reset-path ECO on the routed database, and sign-off times them.
#
# The path passes two clear arcs, which the timer does not follow: rst_n clears the request
# synchronizer's second stage, whose output clears the report queue's stream_open register, whose
# output ends the stream's valid. Each leg between them is held by a maximum delay, and the three
# bounds add up to 4.8 ns. The strip places the synchronizer near the report queue, so that rst_n
# crosses the die in the first leg, and the compact footprint near the rst_n pin, so that the
# request crosses it in the second. A leg counted from a register's clock pin takes its
# clock-to-output delay, which is longer than the clear-to-output delay of the path itself. The
# bounds hold both edges: the falling one that the path carries, and the rising one, which also
# keeps the clear's recovery time. Each bound only tightens what the leg had before: the resets'
# bound of the shorter period, the request's recovery check and the port's output delay.
set tvalid_reset_leg 1.6
set tvalid_request_leg 2.0
set tvalid_port_leg 1.2
# the report stream's output delay, as prach_func.sdc sets it, which the timer subtracts from a
# maximum delay to a port
set tvalid_output_delay 3.3
set tvalid_port_bound [expr {$tvalid_port_leg + $tvalid_output_delay}]
set request_stage [get_pins u_core_reset/u_request_sync/u_stage2/CLK]
set request_clear [get_pins u_core_reset/u_request_sync/u_stage2/RESET_B]
set stream_open_clock [get_pins {u_report_queue/stream_open$_DFF_PN0_/CLK}]
set stream_open_clear [get_pins {u_report_queue/stream_open$_DFF_PN0_/RESET_B}]
# first leg: rst_n to the request synchronizer's clear, within the resets' bound
set_max_delay $tvalid_reset_leg -ignore_clock_latency -from [get_ports rst_n] -to $request_clear
# second leg: the request to stream_open's clear, within its recovery check
set_max_delay $tvalid_request_leg -ignore_clock_latency -from $request_stage -to $stream_open_clear
# third leg: stream_open to the port, within its output delay, which the bound adds back
set_max_delay $tvalid_port_bound -ignore_clock_latency -from $stream_open_clock -to [get_ports m_axis_rep_tvalid]
