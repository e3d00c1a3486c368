# Two neighbouring pins of the pin order swapped
/^north  *0 /{h;d}
/^north  *1 /{G}
