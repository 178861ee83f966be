// What the request queue asks of the packer never shows at the block's ports, so the checker is
// bound to every packer of the RTL. The sign-off bench may not reach inside the design, so this
// file is never in its lists.
bind msc_packer msc_packer_premises u_premises (.*);
