# the first routed signal net loses all its wires
/^NETS /,/^END NETS/{
  /^      + ROUTED M[0-9] ( /{
    x
    /unrouted/{
      x
      b
    }
    s/.*/unrouted/
    x
    :wires
    /;$/!{
      N
      b wires
    }
    s/.*/      ;/
  }
}
