#include "hdrm_model.h"
#include "scene.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* Every 2x2 and 4x4 moving object of the ghosts case must give d = 0 over
   both of its footprints for the bracket that moved. --k K overrides the
   case's filter_k, --faint lowers the objects' contrast to the background,
   which must fail. */
int main(int argc, char **argv)
{
    static const char *bracket_name[3] = {"short", "reference", "long"};
    struct hdrm_regs regs;
    struct scene scene;
    struct hdrm_stripe stripe;
    struct hdrm_planes planes;
    int faint = 0, k = -1, failed = 0;
    int i, o, x, y;

    for (i = 1; i < argc; i++) {
        if (strcmp(argv[i], "--faint") == 0)
            faint = 1;
        else if (strcmp(argv[i], "--k") == 0 && i + 1 < argc)
            k = atoi(argv[++i]);
    }

    settings_phone(&regs);
    if (k >= 0)
        hdrm_regs_write(&regs, HDRM_REG_FILTER_K, (unsigned)k);
    scene_ghosts(&scene, 64, 32, 6, &regs);
    if (faint) {
        scene.objects[0].radiance = 1400.0;
        scene.objects[1].radiance = 1400.0;
        scene.objects[2].radiance = 280.0;
        scene.objects[3].radiance = 280.0;
    }
    scene_stripe(&scene, 0, 64, &stripe);
    if (hdrm_merge(&regs, &stripe, &planes)) {
        printf("FAIL ghosts: merge failed\n");
        return 1;
    }

    for (o = 0; o < scene.object_count; o++) {
        const struct scene_object *object = &scene.objects[o];
        int moved = object->x[HDRM_SHORT] != object->x[HDRM_REF] || object->y[HDRM_SHORT] != object->y[HDRM_REF] ? HDRM_SHORT : HDRM_LONG;
        const int32_t *d = planes.d[moved == HDRM_SHORT ? HDRM_WS : HDRM_WL];
        int32_t worst = 0;
        int quads = 0, nonzero = 0;

        for (y = 0; y < stripe.height; y++) {
            for (x = 0; x < stripe.width; x++) {
                if (!scene_in_object(object, HDRM_REF, x, y) && !scene_in_object(object, moved, x, y))
                    continue;
                quads++;
                if (d[y * stripe.width + x]) {
                    nonzero++;
                    if (d[y * stripe.width + x] > worst)
                        worst = d[y * stripe.width + x];
                }
            }
        }
        printf("%s ghosts: %dx%d object moved in the %s, k = %d: %s over its %d quads, %d nonzero, largest %d\n",
               worst ? "FAIL" : "PASS", object->width, object->height, bracket_name[moved], regs.filter_k,
               moved == HDRM_SHORT ? "d_S" : "d_L", quads, nonzero, worst);
        if (worst)
            failed = 1;
    }

    hdrm_planes_free(&planes);
    free(stripe.quads);
    return failed;
}
