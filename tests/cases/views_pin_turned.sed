# Abstract whose span valid pin is an input
/^  PIN span_valid$/,/^  END span_valid$/s/DIRECTION OUTPUT/DIRECTION INPUT/
