# Region probe that never answers a stream
s/assign probe_valid = probe_request & ~write_request;/assign probe_valid = 1'b0;/
