# Layout with one cell moved

# Move the high partner of revision bit 3 one site east
$1 == "-" && $2 == "spare_revision_3" && $6 == "(" {
    $7 = $7 + 54
    print "    " $0
    next
}
{ print }
