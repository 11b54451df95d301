# deliberate test bug: the first chain flop of the netlist has its scan enable tied low
/^ SDF[HL]x[^ ]* \\/,/;$/ {
    /\.SE(/ {
        s/\.SE([^)]*)/.SE(1'b0)/
        :rest
        n
        b rest
    }
}
