# A bad input of the extra DRC stand-in, written by hand: a rule deck that stops with an error on
# every tile before its one rule. The stand-in must fail on each tile with the deck's exit code.
raise "the deck stops here"
input(8, 0).width(0.16.um).output("M1.a", "Min. Metal1 width = 0.16")
