# no instance pin joins VSS
s/^\(    - VSS ( PIN VSS )\) ( \* VSS )/\1/
