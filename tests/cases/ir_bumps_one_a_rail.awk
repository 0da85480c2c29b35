# Bump map with only the first bump of each rail, which must fail the drop limit
/^B[0-9]+ VDD / {
    if (vdd++) {
        next
    }
}
/^B[0-9]+ VSS / {
    if (vss++) {
        next
    }
}
{ print }
