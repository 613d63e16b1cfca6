# a copy of the RTL that differs by one added line, which the freeze check must refuse
1i\// an edit after the freeze
