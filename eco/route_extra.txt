# Held nets that are routed with the changed nets, one a line: read by
# eco/eco.mk into the route list. Each had a violation with a routed net
# that the router could not clear while it was held.
# R23, attempt 3: a short on M2 at (197.20, 86.08) um with the routed
# u_loop.u_gradient._00240_, which runs over the new buffer
# eco11_u_loop.u_residual._3113_
u_loop.u_gradient._31478_
