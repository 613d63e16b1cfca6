# the first wire segment of the signal nets taken out
/^NETS /,/^END NETS/{
  /^      NEW M[0-9] ( [0-9]* [0-9]* ) ( [0-9*]* [0-9*]* )$/{
    x
    /cut/{
      x
      b
    }
    s/.*/cut/
    x
    d
  }
}
