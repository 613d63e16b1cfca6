# a copy with every component taken out and the declared count left as it was
/^COMPONENTS /,/^END COMPONENTS/{/^    - /d}
