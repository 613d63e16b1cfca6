/^NETS /,/^END NETS/{
  /+ USE SIGNAL ;$/{
    s/+ USE SIGNAL ;$/+ ROUTED M7 ( 16 100000 ) ( * 150000 ) NEW M6 ( 208 120000 ) VIA67 + USE SIGNAL ;/
    :rest
    n
    b rest
  }
}
