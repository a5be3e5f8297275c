# Chain 3 loses the wire from its last flop to the scan_out buffer
s/scan_out_buffer_3 (\.A([^)]*)/scan_out_buffer_3 (.A()/
