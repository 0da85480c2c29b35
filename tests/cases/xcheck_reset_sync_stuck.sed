# Reset synchronizer that never asserts the core reset
s/stage <= 2'b11;/stage <= 2'b00;/
