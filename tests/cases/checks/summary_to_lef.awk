# outline and pins of a summary as LEF, the pin named by moved 2 um higher
$1 == "size" {
    print "VERSION 5.8 ;"
    print "MACRO frx"
    print "  CLASS BLOCK ;"
    print "  SIZE " $2 " BY " $3 " ;"
}
$1 == "pin" {
    if ($2 != last) {
        if (last != "") print "    END\n  END " last
        print "  PIN " $2 "\n    DIRECTION " $3 " ;\n    PORT"
        last = $2
    }
    if ($2 == moved) {
        $6 += 2.0
        $8 += 2.0
    }
    print "      LAYER " $4 " ;\n        RECT " $5 " " $6 " " $7 " " $8 " ;"
}
END {
    if (last != "") print "    END\n  END " last
    print "END frx"
}
