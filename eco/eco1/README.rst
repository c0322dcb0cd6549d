Change eco1 of release 1.2
==========================

The metal-only change eco1 (STATUS[6] LBT_LAST and metal revision 1 on
release 1.1's layout, spare cells only) as it ran for release 1.2:

=====================  =====================================================
File                   At commit 9b67ef1
=====================  =====================================================
``eco1.patch``         ``eco/eco1.patch``, the RTL of the change
``eco1.tcl``           ``eco/eco1.tcl``, its change list for the metal-only
                       stage
``txdfe_eco1.toml``    ``signoff/txdfe_eco1.toml``, its sign-off
                       configuration
=====================  =====================================================

They are kept here unchanged, outside the build and CI. They run only at
commit 9b67ef1, whose Makefile, flow and paths they were written for
(``make eco1`` there, on release 1.1's layout); revision 2 and later have
LBT_LAST in the RTL and need none of them.
