# Abstract whose span valid pin stands on the east edge
/^  SIZE / {
    width = $2
}
/^  PIN span_valid$/ {
    inside = 1
}
inside && /^ *RECT / {
    printf "        RECT  %g %s %g %s ;\n", width - $4, $3, width - $2, $5
    next
}
/^  END span_valid$/ {
    inside = 0
}
{
    print
}
