/^\*NAME_MAP/,/^\*PORTS/s/^\(\*[0-9][0-9]* \)/\1lost_/
